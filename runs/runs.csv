run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
1,891150f+,place,-0.6364,-83.393,0.0192,,,17473,115809,flow as committed; RTL and flow changes uncommitted; 82913 RVT cells from the floorplan repair; hold at SS only
2,adc0087+,place,-0.3971,-12.493,0.0139,,,17282,109715,no floorplan setup repair; placer chose 62770 RVT cells; flow changes uncommitted; hold at SS only
3,adc0087+,place,-0.1316,-2.431,0.0078,,,16906,106915,RVT barred in the flow; flow changes uncommitted; hold at SS only
4,adc0087+,place,0.0384,0.000,0.0215,,,,106722,setup repair after placement without cell bars; 79364 RVT cells so rejected; hold at SS only
5,adc0087+,place,0.0600,0.000,,,,17139,106148,cell bars set in the repair; slack is the repair step's own reading; utilization 67.3%
6,0970973+,place,0.0373,0.000,-0.0140,,,17066,105073,core sized for 1.20 placed cell growth; die 291.6 x 194.4 um; utilization 61.4%; hold at FF on ideal clocks
7,fa81fb7+,place,0.0431,0.000,-0.0149,,,16773,102935,core_rst_n beside core_clk; RTL as committed; utilization 60.9%; SLVT 3.6%; -0.1758 ns before the setup repair; hold at FF on ideal clocks
8,87e94f4+,place,0.0412,0.000,-0.0122,,,16807,103826,RTL as committed; utilization 61.0%; SLVT 3.5%; -0.0863 ns before the setup repair; hold at FF on ideal clocks
