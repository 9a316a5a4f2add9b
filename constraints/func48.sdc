# Itchen-FRL 48G functional mode, with core_fast on the core
set phy_period 3000
set core_clock core_fast
set idle_core_clock core_slow
source [file join [file dirname [file normalize [info script]]] functional.tcl]
