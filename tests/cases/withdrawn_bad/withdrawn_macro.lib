/* ============================================================================
 * withdrawn_macro.lib : timing view declaring the withdrawn macro
 * ============================================================================
 * One clock pin and no arcs, not the kit's view.
 */
library (withdrawn_macro) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  capacitive_load_unit (1, pf) ;

  cell (RM_IHPSG13_1P_1024x64_c2_bm_bist) {
    area : 10000 ;
    pin (A_CLK) {
      direction : input ;
      clock : true ;
      capacitance : 0.01 ;
    }
  }
}
