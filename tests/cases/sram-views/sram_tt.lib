/* sram_tt.lib : typed-in typical SRAM fragment for the view tests */
library(test_sram) {
    time_unit : "1ns";
    capacitive_load_unit (1,pf);
    nom_process : 1;
    nom_temperature : 25.000;
    nom_voltage : 0.7;
    operating_conditions(typical_25) {
        process : 1;
        temperature : 25.000;
        voltage : 0.7;
    }
    default_operating_conditions : typical_25;
    cell(test_sram) {
        pin(clk) {
            direction : input;
            capacitance : 0.020;
            clock : true;
            min_period : 0.100 ;
        }
        bus(rd_out) {
            direction : output;
            timing() {
                related_pin : "clk" ;
                timing_type : rising_edge;
                cell_rise(delay_2x2) {
                    index_1 ("0.010, 0.200");
                    index_2 ("0.005, 0.400");
                    values ( \
                      "0.200, 0.200", \
                      "0.200, 0.200" \
                    )
                }
                cell_fall(delay_2x2) {
                    index_1 ("0.010, 0.200");
                    index_2 ("0.005, 0.400");
                    values ( \
                      "0.200, 0.200", \
                      "0.200, 0.200" \
                    )
                }
                rise_transition(slew_2) {
                    index_1 ("0.005, 0.400");
                    values ("0.010, 0.100")
                }
                fall_transition(slew_2) {
                    index_1 ("0.005, 0.400");
                    values ("0.010, 0.100")
                }
            }
        }
        pin(we_in) {
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : clk;
                timing_type : setup_rising ;
                rise_constraint(constraint_2x2) {
                    index_1 ("0.010, 0.200");
                    index_2 ("0.010, 0.200");
                    values ( \
                      "0.040, 0.040", \
                      "0.040, 0.040" \
                    )
                }
            }
            timing() {
                related_pin : clk;
                timing_type : hold_rising ;
                rise_constraint(constraint_2x2) {
                    index_1 ("0.010, 0.200");
                    index_2 ("0.010, 0.200");
                    values ( \
                      "0.030, 0.030", \
                      "0.030, 0.030" \
                    )
                }
            }
            internal_power() {
                rise_power(power_1) {
                    index_1 ("0.010, 0.200");
                    values ("0.012, 0.012")
                }
            }
        }
    }
}
