# ============================================================================
# kit_update_no_metal3.lef  Bad technology LEF: Metal3 left out
# ============================================================================

# Written by hand with round figures. The kit update must stop on the
# missing layer and name it.

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.5 ;
  WIDTH 0.2 ;
  CAPACITANCE CPERSQDIST 4.0E-05 ;
  EDGECAPACITANCE 4.0E-05 ;
END Metal1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.5 ;
  WIDTH 0.2 ;
  CAPACITANCE CPERSQDIST 2.0E-05 ;
  EDGECAPACITANCE 4.0E-05 ;
END Metal2

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.5 ;
  WIDTH 0.2 ;
  CAPACITANCE CPERSQDIST 1.0E-05 ;
  EDGECAPACITANCE 4.0E-05 ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.5 ;
  WIDTH 0.2 ;
  CAPACITANCE CPERSQDIST 1.0E-05 ;
  EDGECAPACITANCE 4.0E-05 ;
END Metal5

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 2.0 ;
  WIDTH 1.6 ;
  CAPACITANCE CPERSQDIST 5.0E-06 ;
  EDGECAPACITANCE 5.0E-05 ;
END TopMetal1

LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 4.0 ;
  WIDTH 2.0 ;
  CAPACITANCE CPERSQDIST 3.0E-06 ;
  EDGECAPACITANCE 4.0E-05 ;
END TopMetal2

END LIBRARY
