/* Bond pad over each pad cell: a 70 x 70 um landing of Metal2 to TopMetal2
   with one pin, "pad", that is the pad cell's own pad pin. It has no
   transistors, no timing arcs and no power; the view only names the pin
   and its direction for the chip's macro list. The LEF gives the pin no
   direction, which reads as an input, so this view does too. Written by
   hand for this project. */
library (bondpad_70x70) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, pf) ;
  nom_process : 1.0 ;
  nom_voltage : 1.2 ;
  nom_temperature : 25.0 ;
  cell (bondpad_70x70) {
    area : 4900.0 ;
    dont_touch : true ;
    dont_use : true ;
    pin (pad) {
      direction : input ;
      capacitance : 0.0 ;
    }
  }
}
