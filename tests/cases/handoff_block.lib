library (blk_SS) {
  time_unit : "1ps";
  cell (blk) {
    pg_pin("VDD") { pg_type : primary_power; voltage_name : "VDD"; }
    pg_pin("VSS") { pg_type : primary_ground; voltage_name : "VSS"; }
    bus("data_in") {
      direction : input;
      pin("data_in[1]") { direction : input; }
      pin("data_in[0]") { direction : input; }
    }
    pin("data_out") { direction : output; }
  }
}
