library (quiet_macro) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;

  cell (quiet_macro) {
    area : 4.6656;
    pin (CLK) {
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin (A) {
      direction : input;
      capacitance : 1.0;
    }
    pin (Y) {
      direction : output;
    }
  }
}
