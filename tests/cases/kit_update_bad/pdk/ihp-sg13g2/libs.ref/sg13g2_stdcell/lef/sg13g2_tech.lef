VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.135 ;
  CAPACITANCE CPERSQDIST 3.49E-05 ;
  EDGECAPACITANCE 3.16E-05 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  RESISTANCE 20 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.81E-05 ;
  EDGECAPACITANCE 4.47E-05 ;
END Metal2

LAYER Metal3
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.20E-05 ;
  EDGECAPACITANCE 4.48E-05 ;
END Metal3

LAYER Metal4
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 8.94E-06 ;
  EDGECAPACITANCE 4.50E-05 ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 7.13E-06 ;
  EDGECAPACITANCE 4.37E-05 ;
END Metal5

LAYER TopMetal1
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.021 ;
  CAPACITANCE CPERSQDIST 5.64E-06 ;
  EDGECAPACITANCE 5.08E-05 ;
END TopMetal1

LAYER TopMetal2
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.0145 ;
  CAPACITANCE CPERSQDIST 3.23E-06 ;
  EDGECAPACITANCE 4.18E-05 ;
END TopMetal2

END LIBRARY
