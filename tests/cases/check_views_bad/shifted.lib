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
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-86.39,-84.42,-82.45,-78.63,-71.21,-59.85,-43.89,-22.38",\
 "-88.06,-86.09,-84.12,-80.3,-72.88,-61.52,-45.56,-24.05",\
 "-89.73,-87.76,-85.79,-81.97,-74.55,-63.19,-47.23,-25.72",\
 "-93.17,-91.2,-89.23,-85.41,-77.99,-66.63,-50.66,-29.15",\
 "-100.48,-98.51,-96.54,-92.72,-85.3,-73.94,-57.98,-36.47",\
 "-113.73,-111.76,-109.78,-105.97,-98.55,-87.19,-71.22,-49.71",\
 "-133.18,-131.21,-129.24,-125.42,-118,-106.64,-90.68,-69.17",\
 "-160.23,-158.25,-156.28,-152.46,-145.05,-133.69,-117.72,-96.21");
        }
        fall_constraint(template_1) {
 values("-86.27,-84.53,-82.79,-78.99,-71.46,-59.24,-43.11,-22.2",\
 "-87.94,-86.2,-84.46,-80.67,-73.13,-60.91,-44.78,-23.87",\
 "-89.61,-87.87,-86.13,-82.34,-74.8,-62.58,-46.45,-25.54",\
 "-93.05,-91.31,-89.57,-85.77,-78.23,-66.02,-49.89,-28.97",\
 "-100.36,-98.62,-96.88,-93.09,-85.55,-73.33,-57.2,-36.29",\
 "-113.6,-111.87,-110.13,-106.33,-98.79,-86.58,-70.45,-49.53",\
 "-133.06,-131.32,-129.58,-125.79,-118.25,-106.03,-89.9,-68.99",\
 "-160.1,-158.36,-156.62,-152.83,-145.29,-133.08,-116.94,-96.03");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.6351;
      rise_capacitance : 0.635137;
      rise_capacitance_range (0.495462, 0.635137);
      fall_capacitance : 0.634387;
      fall_capacitance_range (0.488853, 0.634387);
      max_transition : 319.87479;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_5) {
 values("103.32,103.65,103.98,104.44,105.45,106.31,106.18,107.52");
        }
        fall_constraint(template_5) {
 values("123.15,123.16,123.17,123.41,123.9,125.84,130.2,134.69");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("922.71289");
        }
        fall_constraint(scalar) {
          values("922.71289");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_6) {
 values("230.42,232.18,233.94,237.56,245.26,259.2,279.68,308.13");
        }
        cell_fall(template_6) {
 values("245.18,246.77,248.37,251.88,259.32,273.8,296.44,326.48");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_6) {
 values("269.29,271.05,272.8,276.42,284.11,298.03,318.4,346.88");
        }
        cell_fall(template_6) {
 values("288.72,290.31,291.91,295.42,302.85,317.31,339.99,370.01");
        }
      }
    }
    pin("err_valid") {
      direction : output;
      capacitance : 0.1230;
      rise_capacitance : 0.123032;
      rise_capacitance_range (0.123032, 0.123032);
      fall_capacitance : 0.123032;
      fall_capacitance_range (0.123032, 0.123032);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_11) {
 values("464.26,474.69,540.83,615.53,764.93",\
 "493.03,503.46,569.61,644.3,793.7",\
 "513.51,523.94,590.09,664.78,814.18",\
 "541.97,552.4,618.54,693.24,842.64");
        }
        rise_transition(template_12) {
 values("9.81,18.17,28.06,48.58,91.35,178.13,352.36,701.53");
        }
        cell_fall(template_13) {
 values("464.1,473.33,481.39,580.81,693.74",\
 "492.88,502.11,510.17,609.58,722.51",\
 "513.36,522.58,530.65,630.06,742.99",\
 "541.81,551.04,559.1,658.52,771.45");
        }
        fall_transition(template_12) {
 values("10.06,15.99,23.09,37.6,67.89,129.86,255.41,507.25");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_11) {
 values("482.23,492.68,558.83,633.52,782.93",\
 "510.98,521.42,587.58,662.27,811.67",\
 "531.35,541.8,607.95,682.64,832.05",\
 "559.83,570.27,636.42,711.12,860.52");
        }
        rise_transition(template_12) {
 values("9.93,18.28,28.15,48.64,91.37,178.14,352.37,701.53");
        }
        cell_fall(template_13) {
 values("482.29,491.55,499.63,599.03,711.96",\
 "511.04,520.3,528.38,627.78,740.7",\
 "531.41,540.67,548.75,648.15,761.07",\
 "559.88,569.15,577.23,676.62,789.55");
        }
        fall_transition(template_12) {
 values("10.21,16.12,23.2,37.68,67.93,129.87,255.42,507.25");
        }
      }
    }
  }
}
