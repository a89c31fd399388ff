sim/fakeram_256x64.sv
sim/fakeregfile_128x64.sv
