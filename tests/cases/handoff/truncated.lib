library (nlss_diffusion_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,236.256");
    index_2("0,5,10,20,40,80,160,249.632");
  }
  cell (nlss_diffusion) {
    area : 13064.7;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.3;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("43.67,45.64,47.61,51.39,58.5,69.7,85.31,97.38",\
 "42.68,44.66,46.63,50.4,57.52,68.72,84.33,96.4",\
