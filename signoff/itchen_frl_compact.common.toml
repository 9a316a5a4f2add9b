# The compact derivative: version 03 laid out in the compact slot, judged alike at both grades

# The patched RTL of version 03, synthesized with the block's own script, and its layout in
# the compact outline
[files]
synth = "build/compact/1_synth.v"
def = "build/compact/6_final.def"
gds = "build/compact/6_final.gds"
