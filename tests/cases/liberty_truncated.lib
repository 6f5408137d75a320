/* ===========================================================================
 * liberty_truncated.lib : block model cut off inside the core_clk pin
 * =========================================================================== */
library (fast_decoder_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,20,40");
  }
  cell (fast_decoder) {
    pin("apb_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
          values("42.7,48.5,53.4");
        }
        cell_fall(template_1) {
          values("46.5,52.5,58.3");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
          values("51.4,57.2,62.1");
        }
        cell_fall(template_1) {
          values("54.4,60.4,66.2");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
          values("272.7,278.3,28
