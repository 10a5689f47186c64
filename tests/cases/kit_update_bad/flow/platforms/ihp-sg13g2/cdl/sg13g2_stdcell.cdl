************************************************************************
* Library Name: sg13g2_stdcell
* Cell Name:    sg13g2_buf_1
* View Name:    schematic
************************************************************************

.SUBCKT sg13g2_buf_1 X A VDD VSS
MN0 X A VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1
MP0 X A VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1
.ENDS

************************************************************************
* Library Name: sg13g2_stdcell
* Cell Name:    sg13g2_dlygate4sd1_1
* View Name:    schematic
************************************************************************

.SUBCKT sg13g2_dlygate4sd1_1 X A VDD VSS
MN0 X A VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1
MP0 X A VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1
.ENDS

************************************************************************
* Library Name: sg13g2_stdcell
* Cell Name:    sg13g2_dlygate4sd2_1
* View Name:    schematic
************************************************************************

.SUBCKT sg13g2_dlygate4sd2_1 X A VDD VSS
MN0 X A VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1
MP0 X A VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1
.ENDS

************************************************************************
* Library Name: sg13g2_stdcell
* Cell Name:    sg13g2_dlygate4sd3_1
* View Name:    schematic
************************************************************************

.SUBCKT sg13g2_dlygate4sd3_1 X A VDD VSS
MN0 X A VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1
MP0 X A VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1
.ENDS

************************************************************************
* Library Name: sg13g2_stdcell
* Cell Name:    sg13g2_mux2_1
* View Name:    schematic
************************************************************************

.SUBCKT sg13g2_mux2_1 X A0 A1 S VDD VSS
MN0 X A0 VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1
MP0 X A0 VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1
.ENDS

************************************************************************
* Library Name: sg13g2_stdcell
* Cell Name:    sg13g2_mux2_2
* View Name:    schematic
************************************************************************

.SUBCKT sg13g2_mux2_2 X A0 A1 S VDD VSS
MN0 X A0 VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1
MP0 X A0 VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1
.ENDS

