tb/macros/fakeram_256x64.v
tb/macros/fakeram7_256x32.v
tb/macros/fakeram7_256x34.v
tb/cells/ICGx2_ASAP7_75t_L.v
