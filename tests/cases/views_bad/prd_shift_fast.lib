library (prd_shift_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.32;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.04680");
  }
  cell ("prd") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.1;
    }
    pin("fe_clk") {
      direction : input;
      clock : true;
      capacitance : 0.1;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.01;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.6");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.2");
        }
      }
      timing() {
        related_pin : "fe_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.6");
        }
      }
      timing() {
        related_pin : "fe_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.2");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.01;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_falling;
        rise_constraint(scalar) {
          values("0.6");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.005;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("1.4,1.6");
        }
      }
    }
  }
}
