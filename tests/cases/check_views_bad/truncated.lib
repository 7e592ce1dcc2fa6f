library (views_case_SS) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.875");
    index_2("0,5,10,20,40,80,160,319.895");
  }
  lu_table_template(template_5) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.875");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.875");
  }
  lu_table_template(template_11) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80,160,319.875");
    index_2("0.123,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_12) {
    variable_1 : total_output_net_capacitance;
    index_1("0.123,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_13) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80,160,319.875");
    index_2("0.123,2.88,5.76,46.08,92.16");
  }
  cell ("views_case") {
    area : 10.0;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("cg_en_alu") {
      direction : input;
      capacitance : 0.6981;
      rise_capacitance : 0.698058;
      rise_capacitance_range (0.558373, 0.698058);
      fall_capacitance : 0.697933;
      fall_capacitance_range (0.552343, 0.697933);
      max_transition : 319.89453;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("166.36,164.58,162.8,159.34,152.6,142.34,127.9,108.49",\
 "168.21,166.43,164.65,161.19,154.45,144.19,129.75,110.34",\
 "170.06,168.28,166.5,163.03,156.3,146.03,131.6,112.18",\
 "173.85,172.07,170.29,166.83,160.09,149.83,135.39,115.98",\
 "181.93,180.15,178.37,174.91,168.17,157.91,143.47,124.06",\
 "196.55,194.77,192.99,189.52,182.79,172.52,158.09,138.67",\
 "217.94,216.16,214.38,210.91,204.18,193.91,179.48,160.06",\
 "247.83,246.05,244.27,240.81,234.08,223.81,209.37,189.96");
        }
        fall_constraint(template_1) {
 values("165.43,163.85,162.28,158.85,152.03,141.01,126.47,107.65",\
 "167.27,165.7,164.12,160.69,153.87,142.86,128.32,109.5",\
 "169.12,167.55,165.97,162.54,155.72,144.7,130.17,111.35",\
 "172.92,171.34,169.77,166.34,159.52,148.5,133.96,115.14",\
 "181,179.42,177.85,174.41,167.6,156.58,142.04,123.22",\
 "195.61,194.04,192.46,189.03,182.21,171.19,156.66,137.84",\
 "217,215.43,213.85,210.42,203.6,192.58,178.04,159.23",\
 "246.9,245.33,243.75,240.32,233.5,222.48,207.94,189.13");
