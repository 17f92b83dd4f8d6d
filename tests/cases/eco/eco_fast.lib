/* ------------------------------------------------------------------ */
/* eco_fast.lib  Linear stand-in trunk cells for the eco tests        */
/* ------------------------------------------------------------------ */
library (eco_fast) {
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
            "10.5, 30.5", \
            "10.5, 30.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10, 10", \
            "10, 10" \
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
            "1.25, 11.25", \
            "1.25, 11.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "1.25, 11.25", \
            "1.25, 11.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "20.1, 24.1", \
            "20.1, 24.1" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "20.1, 24.1", \
            "20.1, 24.1" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "12.6, 16.6", \
            "12.6, 16.6" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "12.6, 16.6", \
            "12.6, 16.6" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "1.5, 11.5", \
            "1.5, 11.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "1.5, 11.5", \
            "1.5, 11.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10.125, 15.125", \
            "10.125, 15.125" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "5.15, 11.15", \
            "5.15, 11.15" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.125, 15.125", \
            "10.125, 15.125" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "5.15, 11.15", \
            "5.15, 11.15" \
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
            "7.8, 19.8", \
            "7.8, 19.8" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "5.25, 15.25", \
            "5.25, 15.25" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "7.8, 19.8", \
            "7.8, 19.8" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "5.25, 15.25", \
            "5.25, 15.25" \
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
            "15.25, 25.25", \
            "15.25, 25.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "12.75, 22.75", \
            "12.75, 22.75" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "15.25, 25.25", \
            "15.25, 25.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "12.75, 22.75", \
            "12.75, 22.75" \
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
            "5.25, 15.25", \
            "5.25, 15.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "5.25, 15.25", \
            "5.25, 15.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "7.5, 17.5", \
            "7.5, 17.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "7.5, 17.5", \
            "7.5, 17.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "5, 5", \
            "5, 5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "5, 5", \
            "5, 5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "1.75, 11.75", \
            "1.75, 11.75" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "1.75, 11.75", \
            "1.75, 11.75" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "2.45, 12.45", \
            "2.45, 12.45" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "2.45, 12.45", \
            "2.45, 12.45" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "4.5, 4.5", \
            "4.5, 4.5" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "4.5, 4.5", \
            "4.5, 4.5" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "2.25, 42.25", \
            "2.25, 42.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "2.25, 42.25", \
            "2.25, 42.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "20.25, 30.25", \
            "20.25, 30.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10, 10", \
            "10, 10" \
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
            "10.75, 20.75", \
            "10.75, 20.75" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.75, 20.75", \
            "10.75, 20.75" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
          );
        }
        cell_fall (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10.25, 20.25", \
            "10.25, 20.25" \
          );
        }
        fall_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10, 10", \
            "10, 10" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "7, 87", \
            "27, 107" \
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
            "7, 87", \
            "27, 107" \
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
            "10, 10", \
            "10, 10" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10, 10", \
            "10, 10" \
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
            "10, 10", \
            "10, 10" \
          );
        }
        rise_transition (eco_table) {
          index_1 ("10, 90");
          index_2 ("1, 41");
          values ( \
            "10, 10", \
            "10, 10" \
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
            "10, 10", \
            "10, 10" \
          );
        }
      }
    }
  }
}
