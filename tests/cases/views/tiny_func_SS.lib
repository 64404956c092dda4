/* ============================================================================
 * tiny_func_SS.lib : timing model with missing arcs and a turned pin
 * ============================================================================ */
library (tiny_func_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,20");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  cell ("tiny") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("lsu_a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
 values("10,12",\
 "14,16");
        }
      }
    }
    pin("lsu_y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("200,220",\
 "210,230");
        }
      }
    }
    pin("l2_b") {
      direction : output;
    }
    pin("l2_z") {
      direction : output;
    }
    pin("cfg_phase") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("300,320",\
 "310,330");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
    }
    pin("scan_in[1]") {
      direction : input;
    }
    pin("scan_out[0]") {
      direction : output;
    }
    pin("scan_out[1]") {
      direction : output;
    }
  }
}
