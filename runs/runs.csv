run,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,area (um2),note
synth-01,781484d,synthesis,-1.47,-244.1,,,,2093463,ARRAY_DEPTH 10; 59595 cells; ideal clocks before repair
synth-02,781484d,synthesis,,,,,,2051739,ARRAY_DEPTH 8; 57324 cells
