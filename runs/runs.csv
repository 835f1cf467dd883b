run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,loop_wns_ps,record
01,sse_slice rev A (three output blocks as placeholders),global placement,-2234.1,-8858931.4,-9.4,0.10,not routed,12331,76300,53.0,77.6,01_first_placement.rst
02,sse_slice rev A E=6,global placement,-333.4,-441158.9,-9.2,0.10,not routed,14331,62852,50.2,114.4,02_synthesis_six_engines.rst
03,sse_slice rev A E=6 (reset pin unregistered),placement,-18.9,-230.6,5.0,,not routed,14305,62650,50.2,90.6,03_first_repair.rst
