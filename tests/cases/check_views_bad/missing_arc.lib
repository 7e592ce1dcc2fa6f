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
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-98.39,-96.42,-94.45,-90.63,-83.21,-71.85,-55.89,-34.38",\
 "-100.06,-98.09,-96.12,-92.3,-84.88,-73.52,-57.56,-36.05",\
 "-101.73,-99.76,-97.79,-93.97,-86.55,-75.19,-59.23,-37.72",\
 "-105.17,-103.2,-101.23,-97.41,-89.99,-78.63,-62.66,-41.15",\
 "-112.48,-110.51,-108.54,-104.72,-97.3,-85.94,-69.98,-48.47",\
 "-125.73,-123.76,-121.78,-117.97,-110.55,-99.19,-83.22,-61.71",\
 "-145.18,-143.21,-141.24,-137.42,-130,-118.64,-102.68,-81.17",\
 "-172.23,-170.25,-168.28,-164.46,-157.05,-145.69,-129.72,-108.21");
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
