/* ===========================================================================
 * cells.lib : cell functions for the SRAM capture trace inputs
 * =========================================================================== */

library (khe_xcapture_cells) {
  delay_model : table_lookup ;

  type (sram_data) {
    base_type : array ;
    data_type : bit ;
    bit_width : 64 ;
    bit_from : 63 ;
    bit_to : 0 ;
  }
  type (sram_address) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
  }

  cell (INVx1_ASAP7_75t_R) {
    area : 0.044 ;
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "!A" ;
    }
  }

  cell (BUFx3_ASAP7_75t_R) {
    area : 0.073 ;
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "A" ;
    }
  }

  cell (NAND2xp5_ASAP7_75t_R) {
    area : 0.058 ;
    pin (A) {
      direction : input ;
    }
    pin (B) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "!(A B)" ;
    }
  }

  cell (AO22x1_ASAP7_75t_R) {
    area : 0.102 ;
    pin (A1) {
      direction : input ;
    }
    pin (A2) {
      direction : input ;
    }
    pin (B1) {
      direction : input ;
    }
    pin (B2) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "A1 & A2 | B1 & B2" ;
    }
  }

  cell (TIELOx1_ASAP7_75t_R) {
    area : 0.044 ;
    pin (L) {
      direction : output ;
      function : "0" ;
    }
  }

  cell (AND2x2_ASAP7_75t_R) {
    area : 0.087 ;
    pin (A) {
      direction : input ;
    }
    pin (B) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "(A * B)" ;
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29 ;
    ff (IQN, IQNN) {
      clocked_on : "CLK" ;
      next_state : "!D" ;
    }
    pin (CLK) {
      direction : input ;
      clock : true ;
    }
    pin (D) {
      direction : input ;
    }
    pin (QN) {
      direction : output ;
      function : "IQN" ;
    }
  }

  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.36 ;
    ff (IQN, IQNN) {
      clocked_on : "CLK" ;
      next_state : "!((SE * SI) + (!SE * D))" ;
    }
    pin (CLK) {
      direction : input ;
      clock : true ;
    }
    pin (D) {
      direction : input ;
    }
    pin (SE) {
      direction : input ;
    }
    pin (SI) {
      direction : input ;
    }
    pin (QN) {
      direction : output ;
      function : "IQN" ;
    }
  }

  cell (ICGx1_ASAP7_75t_R) {
    area : 0.26 ;
    clock_gating_integrated_cell : latch_posedge_precontrol ;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L, L L H : - : H, L H L : - : H, L H H : - : H, H - - : - : N" ;
    }
    pin (CLK) {
      direction : input ;
      clock : true ;
      clock_gate_clock_pin : true ;
    }
    pin (ENA) {
      direction : input ;
      clock_gate_enable_pin : true ;
    }
    pin (SE) {
      direction : input ;
      clock_gate_test_pin : true ;
    }
    pin (GCLK) {
      direction : output ;
      clock_gate_out_pin : true ;
      state_function : "CLK * IQ" ;
    }
  }

  cell (fakeram_256x64) {
    area : 702.24 ;
    memory () {
      type : ram ;
      address_width : 8 ;
      word_width : 64 ;
    }
    pin (clk) {
      direction : input ;
      clock : true ;
    }
    pin (ce_in) {
      direction : input ;
    }
    pin (we_in) {
      direction : input ;
    }
    bus (addr_in) {
      bus_type : sram_address ;
      direction : input ;
    }
    bus (wd_in) {
      bus_type : sram_data ;
      direction : input ;
      memory_write () {
        address : addr_in ;
        clocked_on : "clk" ;
      }
    }
    bus (rd_out) {
      bus_type : sram_data ;
      direction : output ;
      memory_read () {
        address : addr_in ;
      }
    }
  }
}
