Synthesized cells by unit
=========================

Logic cells are counted without the buffers that ABC inserts, which the flow removes at the floorplan. Areas are at the typical corner before scan replacement, with every unit's instances summed. The mapping is the flow's (ABC area script at 8.333 ns, the platform's don't-use list), but each module is kept, so the total differs slightly from the flat netlist that the flow places.

Made by ``make synth``, which runs::

    yosys -c flow/unit_cells.tcl
    python3 scripts/unit_cells.py synth_units.json synth_units.tsv runs/synth_cells.rst

=============== ========= =========== ======= ===== ==========
Unit            Instances Logic cells Buffers Flops Area (um2)
=============== ========= =========== ======= ===== ==========
prd_lane        3         27,000      619     3,240 387,308   
prd_selector    1         7,453       156     1,384 119,468   
prd_diff_former 1         3,421       39      273   44,393    
prd_ingress     1         1,351       58      671   40,050    
prd_tone_buffer 1         733         7       446   25,514    
prd_report      1         1,613       131     167   23,251    
prd_hop_gen     1         1,399       34      224   21,565    
prd_sweep_ctrl  1         972         15      276   19,974    
prd_config      1         441         0       366   18,772    
prd_reset_sync  1         12          0       3     227       
prd (top level) 1         1           0       0     7         
--------------- --------- ----------- ------- ----- ----------
Total                     44,396      1,059   7,050 700,529   
=============== ========= =========== ======= ===== ==========
