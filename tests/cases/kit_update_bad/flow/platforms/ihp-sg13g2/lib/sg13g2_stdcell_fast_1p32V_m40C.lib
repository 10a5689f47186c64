library (sg13g2_stdcell_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  cell (sg13g2_buf_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
      capacitance : 0.0027;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (sg13g2_dlygate4sd1_1) {
    area : 14.5152;
    cell_footprint : "DLY1";
  }
  cell (sg13g2_dlygate4sd2_1) {
    area : 14.5152;
    cell_footprint : "DLY2";
  }
  cell (sg13g2_dlygate4sd3_1) {
    area : 14.5152;
    cell_footprint : "DLY4";
  }
  cell (sg13g2_mux2_1) {
    area : 18.144;
    pin (X) {
      direction : output;
      function : "(A0&!S)|(A1&S)";
    }
  }
  cell (sg13g2_mux2_2) {
    area : 19.9584;
    pin (X) {
      direction : output;
      function : "(A0&!S)|(A1&S)";
    }
  }
}
