# Hand-written masters for the floorplan check cases: outlines and pins only.
VERSION 5.8 ;
BUSBITCHARS "[]" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

MACRO tkr_part
  CLASS BLOCK ;
  SIZE 88.000 BY 135.000 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
END tkr_part

MACRO SDFHx1
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1

MACRO BUFx2
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2

END LIBRARY
