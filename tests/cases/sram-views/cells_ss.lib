/* cells_ss.lib : typed-in flop fragment for the view tests */
library (test_cells_ss) {
  time_unit : "1ps";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (QN) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "30, 45", \
            "36, 54" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "33, 48", \
            "39, 57" \
          );
        }
        rise_transition (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "15, 30", \
            "18, 33" \
          );
        }
        fall_transition (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "15, 30", \
            "18, 33" \
          );
        }
      }
    }
  }
}
