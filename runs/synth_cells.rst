Synthesized cells by unit
=========================

Logic cells are counted without the buffers that ABC inserts, which the flow removes at the floorplan. Areas are at the typical corner before scan replacement, with every unit's instances summed. The mapping is the flow's (ABC area script at 8.333 ns, the platform's don't-use list), but each module is kept, so the total differs slightly from the flat netlist that the flow places.

Made by ``make synth``, which runs::

    yosys -c flow/unit_cells.tcl
    python3 scripts/unit_cells.py synth_units.json synth_units.tsv runs/synth_cells.rst

=============== ========= =========== ======= ===== ==========
Unit            Instances Logic cells Buffers Flops Area (um2)
=============== ========= =========== ======= ===== ==========
prd_lane        3         27,141      654     3,240 388,002   
prd_selector    1         7,268       152     1,384 119,237   
prd_diff_former 1         3,421       39      273   44,393    
prd_ingress     1         1,356       58      671   40,028    
prd_tone_buffer 1         733         7       446   25,514    
prd_report      1         1,681       131     167   23,671    
prd_hop_gen     1         1,406       33      224   21,431    
prd_sweep_ctrl  1         976         14      276   19,971    
prd_config      1         441         0       366   18,772    
prd_reset_sync  1         12          0       3     227       
prd (top level) 1         1           0       0     7         
--------------- --------- ----------- ------- ----- ----------
Total                     44,436      1,088   7,050 701,253   
=============== ========= =========== ======= ===== ==========
