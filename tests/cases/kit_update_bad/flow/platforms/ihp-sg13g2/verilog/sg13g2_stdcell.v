// type: buf_1
`timescale 1ns/10ps
`celldefine
module sg13g2_buf_1 (X, A);
	output X;
	input A;

	buf (X, A);
endmodule
`endcelldefine

// type: dlygate4sd1_1
`timescale 1ns/10ps
`celldefine
module sg13g2_dlygate4sd1_1 (X, A);
	output X;
	input A;

	buf (X, A);
endmodule
`endcelldefine

// type: dlygate4sd2_1
`timescale 1ns/10ps
`celldefine
module sg13g2_dlygate4sd2_1 (X, A);
	output X;
	input A;

	buf (X, A);
endmodule
`endcelldefine

// type: dlygate4sd3_1
`timescale 1ns/10ps
`celldefine
module sg13g2_dlygate4sd3_1 (X, A);
	output X;
	input A;

	buf (X, A);
endmodule
`endcelldefine

// type: mux2_1
`timescale 1ns/10ps
`celldefine
module sg13g2_mux2_1 (X, A0, A1, S);
	output X;
	input A0, A1, S;

	assign X = S ? A1 : A0;
endmodule
`endcelldefine

// type: mux2_2
`timescale 1ns/10ps
`celldefine
module sg13g2_mux2_2 (X, A0, A1, S);
	output X;
	input A0, A1, S;

	assign X = S ? A1 : A0;
endmodule
`endcelldefine

