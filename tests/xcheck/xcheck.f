tests/xcheck/xcheck_tb.sv
sim/fakeram_256x64.v
sim/fakeram7_128x64.v
sim/fakeram7_256x32.v
