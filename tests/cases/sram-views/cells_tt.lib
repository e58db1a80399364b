/* cells_tt.lib : typed-in flop fragment for the view tests */
library (test_cells_tt) {
  time_unit : "1ps";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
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
            "20, 30", \
            "24, 36" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "22, 32", \
            "26, 38" \
          );
        }
        rise_transition (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "10, 20", \
            "12, 22" \
          );
        }
        fall_transition (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "10, 20", \
            "12, 22" \
          );
        }
      }
    }
  }
}
