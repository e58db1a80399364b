/* ==========================================================================
 * fragment_ss.lib : invented cells for the kit set-up rules
 * ========================================================================== */

library (fragment_ss) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;

  /* Buffers */
  cell (BUFx2_ASAP7_75t_L) {
    area : 0.087 ;
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.087 ;
  }
  cell (BUFx4_ASAP7_75t_L) {
    area : 0.117 ;
  }
  cell (BUFx8_ASAP7_75t_L) {
    area : 0.175 ;
  }
  cell (BUFx12f_ASAP7_75t_L) {
    area : 0.262 ;
  }

  /* Flops with scan twins */
  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.291 ;
  }
  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.364 ;
  }
  cell (DFFLQNx1_ASAP7_75t_R) {
    area : 0.291 ;
  }
  cell (SDFLx1_ASAP7_75t_R) {
    area : 0.364 ;
  }

  /* Flops without scan twins */
  cell (DFFHQNx2_ASAP7_75t_R) {
    area : 0.306 ;
  }
  cell (DFFHQx4_ASAP7_75t_L) {
    area : 0.335 ;
  }
  cell (DFFLQx4_ASAP7_75t_L) {
    area : 0.335 ;
  }

  /* Clock gate */
  cell (ICGx1_ASAP7_75t_L) {
    area : 0.262 ;
  }
}
