include = "signoff/bcdr.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"
layout = "base"
flow = "build/flow"

# the layout is the routed base until the ECO variant runs through (-D layout=eco)
[files]
synth = "$flow/results/asap7/bcdr/$variant/1_2_yosys.v"
odb = "$flow/results/asap7/bcdr/$layout/6_final.odb"
gds = "$flow/results/asap7/bcdr/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The block is fed on its M7 straps (VDD and VSS alternate every 5.4 um, each
# net at a 10.8 um pitch) where the chip's horizontal M8 straps would cross
# them. The chip grid is taken as one VDD and one VSS M8 strap every 21.6 um,
# 10.8 um apart, so each M7 strap gets five feed points.
[power]
sources.VDD = [
  ["M7", 10.26, 12.96], ["M7", 10.26, 34.56], ["M7", 10.26, 56.16], ["M7", 10.26, 77.76], ["M7", 10.26, 99.36],
  ["M7", 21.06, 12.96], ["M7", 21.06, 34.56], ["M7", 21.06, 56.16], ["M7", 21.06, 77.76], ["M7", 21.06, 99.36],
  ["M7", 31.86, 12.96], ["M7", 31.86, 34.56], ["M7", 31.86, 56.16], ["M7", 31.86, 77.76], ["M7", 31.86, 99.36],
  ["M7", 42.66, 12.96], ["M7", 42.66, 34.56], ["M7", 42.66, 56.16], ["M7", 42.66, 77.76], ["M7", 42.66, 99.36],
  ["M7", 53.46, 12.96], ["M7", 53.46, 34.56], ["M7", 53.46, 56.16], ["M7", 53.46, 77.76], ["M7", 53.46, 99.36],
  ["M7", 64.26, 12.96], ["M7", 64.26, 34.56], ["M7", 64.26, 56.16], ["M7", 64.26, 77.76], ["M7", 64.26, 99.36],
  ["M7", 75.06, 12.96], ["M7", 75.06, 34.56], ["M7", 75.06, 56.16], ["M7", 75.06, 77.76], ["M7", 75.06, 99.36],
  ["M7", 85.86, 12.96], ["M7", 85.86, 34.56], ["M7", 85.86, 56.16], ["M7", 85.86, 77.76], ["M7", 85.86, 99.36],
  ["M7", 96.66, 12.96], ["M7", 96.66, 34.56], ["M7", 96.66, 56.16], ["M7", 96.66, 77.76], ["M7", 96.66, 99.36],
  ["M7", 107.46, 12.96], ["M7", 107.46, 34.56], ["M7", 107.46, 56.16], ["M7", 107.46, 77.76], ["M7", 107.46, 99.36],
  ["M7", 118.26, 12.96], ["M7", 118.26, 34.56], ["M7", 118.26, 56.16], ["M7", 118.26, 77.76], ["M7", 118.26, 99.36],
  ["M7", 129.06, 12.96], ["M7", 129.06, 34.56], ["M7", 129.06, 56.16], ["M7", 129.06, 77.76], ["M7", 129.06, 99.36],
  ["M7", 139.86, 12.96], ["M7", 139.86, 34.56], ["M7", 139.86, 56.16], ["M7", 139.86, 77.76], ["M7", 139.86, 99.36],
  ["M7", 150.66, 12.96], ["M7", 150.66, 34.56], ["M7", 150.66, 56.16], ["M7", 150.66, 77.76], ["M7", 150.66, 99.36],
]
sources.VSS = [
  ["M7", 4.86, 23.76], ["M7", 4.86, 45.36], ["M7", 4.86, 66.96], ["M7", 4.86, 88.56], ["M7", 4.86, 110.16],
  ["M7", 15.66, 23.76], ["M7", 15.66, 45.36], ["M7", 15.66, 66.96], ["M7", 15.66, 88.56], ["M7", 15.66, 110.16],
  ["M7", 26.46, 23.76], ["M7", 26.46, 45.36], ["M7", 26.46, 66.96], ["M7", 26.46, 88.56], ["M7", 26.46, 110.16],
  ["M7", 37.26, 23.76], ["M7", 37.26, 45.36], ["M7", 37.26, 66.96], ["M7", 37.26, 88.56], ["M7", 37.26, 110.16],
  ["M7", 48.06, 23.76], ["M7", 48.06, 45.36], ["M7", 48.06, 66.96], ["M7", 48.06, 88.56], ["M7", 48.06, 110.16],
  ["M7", 58.86, 23.76], ["M7", 58.86, 45.36], ["M7", 58.86, 66.96], ["M7", 58.86, 88.56], ["M7", 58.86, 110.16],
  ["M7", 69.66, 23.76], ["M7", 69.66, 45.36], ["M7", 69.66, 66.96], ["M7", 69.66, 88.56], ["M7", 69.66, 110.16],
  ["M7", 80.46, 23.76], ["M7", 80.46, 45.36], ["M7", 80.46, 66.96], ["M7", 80.46, 88.56], ["M7", 80.46, 110.16],
  ["M7", 91.26, 23.76], ["M7", 91.26, 45.36], ["M7", 91.26, 66.96], ["M7", 91.26, 88.56], ["M7", 91.26, 110.16],
  ["M7", 102.06, 23.76], ["M7", 102.06, 45.36], ["M7", 102.06, 66.96], ["M7", 102.06, 88.56], ["M7", 102.06, 110.16],
  ["M7", 112.86, 23.76], ["M7", 112.86, 45.36], ["M7", 112.86, 66.96], ["M7", 112.86, 88.56], ["M7", 112.86, 110.16],
  ["M7", 123.66, 23.76], ["M7", 123.66, 45.36], ["M7", 123.66, 66.96], ["M7", 123.66, 88.56], ["M7", 123.66, 110.16],
  ["M7", 134.46, 23.76], ["M7", 134.46, 45.36], ["M7", 134.46, 66.96], ["M7", 134.46, 88.56], ["M7", 134.46, 110.16],
  ["M7", 145.26, 23.76], ["M7", 145.26, 45.36], ["M7", 145.26, 66.96], ["M7", 145.26, 88.56], ["M7", 145.26, 110.16],
  ["M7", 156.06, 23.76], ["M7", 156.06, 45.36], ["M7", 156.06, 66.96], ["M7", 156.06, 88.56], ["M7", 156.06, 110.16],
]
