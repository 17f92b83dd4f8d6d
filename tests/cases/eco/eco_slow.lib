/* ------------------------------------------------------------------ */
/* eco_slow.lib  Linear stand-in trunk cells for the eco tests        */
/* ------------------------------------------------------------------ */
library (eco_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (eco_table) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 90");
    index_2 ("1, 41");
  }
  cell (BUF_S) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "21, 61", \
            "21, 61" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "21, 61", \
            "21, 61" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (BUF_Y) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "2.5, 22.5", \
            "2.5, 22.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "2.5, 22.5", \
            "2.5, 22.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_L) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "40.2, 48.2", \
            "40.2, 48.2" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "40.2, 48.2", \
            "40.2, 48.2" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_M) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "25.2, 33.2", \
            "25.2, 33.2" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "25.2, 33.2", \
            "25.2, 33.2" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_T) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "3, 23", \
            "3, 23" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "3, 23", \
            "3, 23" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (BUF_B) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 200;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.25, 30.25", \
            "20.25, 30.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.3, 22.3", \
            "10.3, 22.3" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.25, 30.25", \
            "20.25, 30.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.3, 22.3", \
            "10.3, 22.3" \
          );
        }
      }
    }
  }
  cell (BUF_W) {
    area : 0.15;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 200;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "15.6, 39.6", \
            "15.6, 39.6" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.5, 30.5", \
            "10.5, 30.5" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "15.6, 39.6", \
            "15.6, 39.6" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.5, 30.5", \
            "10.5, 30.5" \
          );
        }
      }
    }
  }
  cell (DLY_B) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 200;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "30.5, 50.5", \
            "30.5, 50.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "25.5, 45.5", \
            "25.5, 45.5" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "30.5, 50.5", \
            "30.5, 50.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "25.5, 45.5", \
            "25.5, 45.5" \
          );
        }
      }
    }
  }
  cell (BUF_R) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.5, 30.5", \
            "10.5, 30.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.5, 30.5", \
            "10.5, 30.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (BUF_R2) {
    area : 0.25;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "15, 35", \
            "15, 35" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "15, 35", \
            "15, 35" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (BUF_FLAT) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_R3) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "3.5, 23.5", \
            "3.5, 23.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "3.5, 23.5", \
            "3.5, 23.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_F) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "4.9, 24.9", \
            "4.9, 24.9" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "4.9, 24.9", \
            "4.9, 24.9" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_J) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "9, 9", \
            "9, 9" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "9, 9", \
            "9, 9" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_K) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "4.5, 84.5", \
            "4.5, 84.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "4.5, 84.5", \
            "4.5, 84.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_R40) {
    area : 0.4;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "40.5, 60.5", \
            "40.5, 60.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "40.5, 60.5", \
            "40.5, 60.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_S1) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "21.5, 41.5", \
            "21.5, 41.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "21.5, 41.5", \
            "21.5, 41.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_S2) {
    area : 0.4;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_C05) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_C12) {
    area : 0.5;
    pin (A) {
      direction : input;
      capacitance : 1.2;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_D1) {
    area : 0.5;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_D2) {
    area : 0.25;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_E1) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (DLY_E2) {
    area : 0.3;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.5, 40.5", \
            "20.5, 40.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (BUF_SL) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 8;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "14, 174", \
            "54, 214" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "14, 174", \
            "54, 214" \
          );
        }
      }
    }
  }
  cell (BUF_MC) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 5.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 6;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
  cell (BUF_MX) {
    area : 0.2;
    pin (A) {
      direction : input;
      capacitance : 5.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 100;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20, 20", \
            "20, 20" \
          );
        }
      }
    }
  }
}
