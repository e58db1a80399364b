/* cells_ff.lib : typed-in flop fragment for the view tests */
library (test_cells_ff) {
  time_unit : "1ps";
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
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
            "15, 22.5", \
            "18, 27" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "16.5, 24", \
            "19.5, 28.5" \
          );
        }
        rise_transition (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "7.5, 15", \
            "9, 16.5" \
          );
        }
        fall_transition (delay_template_2x2) {
          index_1 ("10, 40");
          index_2 ("1.44, 5.76");
          values ( \
            "7.5, 15", \
            "9, 16.5" \
          );
        }
      }
    }
  }
}
