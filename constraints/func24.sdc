# Itchen-FRL 24G functional mode, with core_slow on the core
set phy_period 6000
set core_clock core_slow
set idle_core_clock core_fast
source [file join [file dirname [file normalize [info script]]] functional.tcl]
