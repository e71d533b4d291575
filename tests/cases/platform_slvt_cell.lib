/* One inverter of the SLVT flavour, which the platform check must refuse */
library (platform_slvt_cell) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, ff);
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
}
