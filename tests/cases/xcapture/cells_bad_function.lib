/* ===========================================================================
 * cells_bad_function.lib : inverter whose function does not close
 * =========================================================================== */

library (khe_xcapture_bad_function) {
  cell (INVx1_ASAP7_75t_R) {
    area : 0.044 ;
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "!(A" ;
    }
  }
}
