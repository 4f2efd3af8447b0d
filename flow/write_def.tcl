read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_db $::env(DESIGN_ODB)
write_def $::env(DESIGN_DEF)
