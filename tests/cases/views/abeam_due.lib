/* Hand-off timing model with one bit short on feat_data */
library (abeam_due_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("feat_data") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell ("abeam_due") {
    area : 18.0
    is_macro_cell : true;
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("disp_ready") {
      direction : input;
      capacitance : 0.5000;
    }
    bus("feat_data") {
      bus_type : feat_data;
      direction : input;
      capacitance : 0.0000;
    pin("feat_data[2]") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("feat_data[1]") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("feat_data[0]") {
      direction : input;
      capacitance : 0.5000;
    }
    }
  }
}
