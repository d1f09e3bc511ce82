/* A two-cell library written for the test of scripts/flat_liberty.py: a clock gate whose GCLK pin
   has two conditional falling arcs from CLK and one unconditional arc, as the kit's gates have, and
   a flop that must come through unchanged. Tables are single values. */
library (flat_liberty_case) {
  cell (ICGx1_CASE) {
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
        cell_fall (scalar) { values ("20"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) { values ("21"); }
      }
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
