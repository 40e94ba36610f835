/* ============================================================================
 * bondpad_70x70_typ.lib  Bond pad view, typ corner
 * ============================================================================ */

/* The bond pad is metal only: a 70 um square on Metal2 to TopMetal2 with
   the passivation opening, joined to the pad pin of the I/O cell beside it.
   The kit ships its layout and abstract but no Liberty, and without one
   the timer and the equivalence proofs take its pin for a driver of the
   pad net. This view states what the abstract says: one input pin, no
   arcs, no power. Its capacitance is counted in the pad cells' own views. */

library (bondpad_70x70_typ_1p20V_25C) {
  delay_model                   : table_lookup;
  time_unit                     : "1ns";
  voltage_unit                  : "1V";
  current_unit                  : "1uA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit       : "1kohm";
  leakage_power_unit            : "1nW";

  nom_process                   : 1;
  nom_temperature               : 25;
  nom_voltage                   : 1.20;
  operating_conditions (typ_1p20V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 1.20;
  }
  default_operating_conditions  : typ_1p20V_25C;

  default_max_transition        : 1.0;
  default_fanout_load           : 1;
  default_input_pin_cap         : 0;
  default_output_pin_cap        : 0;
  default_cell_leakage_power    : 0;

  cell (bondpad_70x70) {
    area                : 4900;
    dont_use            : true;
    dont_touch          : true;
    cell_leakage_power  : 0;
    pin (pad) {
      direction   : input;
      capacitance : 0;
    }
  }
}
