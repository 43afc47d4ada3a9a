/* Broken input of flow/check_lib.py, written for it: a timing model with one table whose
   entries are 6.2e25, as write_timing_model once wrote for the out_clk arc of the fast model. */
library (garbage_model) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  lu_table_template (template_1) {
    variable_1 : total_output_net_capacitance;
    index_1 ("2.0, 6.0");
  }
  cell (garbage_model) {
    pin ("out_clk") {
      direction : output;
      timing () {
        related_pin : "out_clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          index_1 ("2.00000, 6.00000");
          values ("3.69761,3.98365");
        }
      }
      timing () {
        related_pin : "out_clk";
        timing_type : falling_edge;
        cell_rise (template_1) {
          index_1 ("2.00000, 6.00000");
          values ("62052541220949717942272000.00000,62052541220949717942272000.00000");
        }
      }
    }
  }
}
