library (tiny_cells) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  leakage_power_unit : "1nW";

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.1
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (INVx1_ASAP7_75t_R) {
    area : 0.05;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }

  cell (TIELOx1_ASAP7_75t_R) {
    pin (L) {
      direction : output;
      function : "0";
    }
  }

  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L, L - H : - : H, L H - : - : H, H - - : - : N";
    }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
  }

  /* two conditions: a product and a sum, which is worked out by enumeration */
  cell (SDFHx1_ASAP7_75t_R) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      clock : true;
      direction : input;
      internal_power () {
        when : "(D * !QN)";
        related_pg_pin : VDD;
        rise_power (scalar) {
          values ("0.3");
        }
        fall_power (scalar) {
          values ("0.1");
        }
      }
      internal_power () {
        when : "(D * !QN)";
        related_pg_pin : VSS;
        rise_power (scalar) {
          values ("0.2");
        }
        fall_power (scalar) {
          values ("0.2");
        }
      }
      internal_power () {
        when : "(!D + QN)";
        related_pg_pin : VDD;
        rise_power (passive_2) {
          index_1 ("5, 40");
          values ( \
            "0.2, 0.9" \
          );
        }
        fall_power (passive_2) {
          index_1 ("5, 40");
          values ("0.2, 0.9");
        }
      }
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!((D * !SE) + (SI * SE))";
    }
  }

  cell (FILLER_ASAP7_75t_R) {
    area : 0.02;
  }
}
