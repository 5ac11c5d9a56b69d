library (fakeram_16x8) {
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  type (fakeram_16x8_address) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell (fakeram_16x8) {
    memory () {
      type : ram;
      address_width : 4;
      word_width : 8;
    }
    pin (clk) {
      direction : input;
      clock : true;
    }
    bus (addr_in) {
      bus_type : fakeram_16x8_address;
      direction : input;
    }
    bus (rd_out) {
      bus_type : fakeram_16x8_address;
      direction : output;
    }
  }
}
