/* The bad case of the test of scripts/flat_liberty.py: a clock gate with no conditional GCLK arc,
   which the script must refuse. Tables are single values. */
library (flat_liberty_case) {
  cell (ICGx1_CASE) {
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("22"); }
        cell_fall (scalar) { values ("23"); }
      }
    }
    pin (CLK) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
        when : "(ENA) + (!ENA * SE)";
        rise_constraint (scalar) { values ("30"); }
      }
    }
  }
  cell (DFF_CASE) {
    pin (QN) {
      direction : output;
      timing () {
        related_pin : "CLK";
        when : "SE";
        cell_rise (scalar) { values ("40"); }
      }
    }
  }
}
