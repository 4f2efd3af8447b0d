library (small_block_func_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(edge) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.5,8.5");
  }
  type (lane_data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (small_block) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("lane_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
 values("207.2,205.0",\
 "210.0,208.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
 values("60.0,65.0",\
 "55.0,60.0");
        }
      }
    }
    bus("lane_data") {
      bus_type : lane_data_bus;
      direction : input;
      pin("lane_data[1]") {
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check) {
 values("207.2,205.0",\
 "210.0,208.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
 values("80.0,85.0",\
 "75.0,80.0");
          }
        }
      }
      pin("lane_data[0]") {
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check) {
 values("207.2,205.0",\
 "210.0,208.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
 values("60.0,65.0",\
 "55.0,60.0");
          }
        }
      }
    }
    pin("lane_ready") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(edge) {
 values("640.0,660.0",\
 "650.0,670.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(edge) {
 values("790.0,810.0",\
 "800.0,820.0");
        }
      }
    }
  }
}
