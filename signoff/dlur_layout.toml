# the release layout, which both speed grades sign off
[files]
synth = "build/synth/dlur.v"
def = "build/dlur/final.def"
gds = "build/dlur/final.gds"
