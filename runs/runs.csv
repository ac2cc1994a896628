run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,record
slice synthesis,lpm_slice,synthesis,-62.1,-1886.3,,,not run,13599 (cells 2366),slice_synthesis.rst
slice placement with 25/41/25 um bands,lpm_slice,detailed placement,-484.3,-1698.6,30.9,,not run,27285 core,slice_first_placement.rst
slice placement with 16/58/16 um bands,lpm_slice,detailed placement,-45.0,-589.2,31.3,,not run,27285 core,slice_first_placement.rst
slice placement with placement repair,lpm_slice,placement repair,48.4,0.0,28.6,0 (trial global route),not run,27285 core (cells and taps 3225),slice_first_placement.rst
