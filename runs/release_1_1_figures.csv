name,figure,value,scale,digits
fsr_slice,synth_cells,41265,1,0
fsr_slice,placed_cells,48556,1,0
fsr_slice,wire_length_um,435307,1,0
fsr_slice,setup_slack_ns,42.9,1000,1
fsr_slice,hold_slack_ns,10.8,1000,1
fsr_top,synth_cells,27397,1,0
fsr_top,placed_cells,42807,1,0
fsr_top,wire_length_um,1037100,1,-1
fsr_top,setup_slack_ns,54.3,1000,1
fsr_top,hold_slack_ns,9.2,1000,1
