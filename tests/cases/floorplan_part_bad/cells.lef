# Hand-written masters for the partition floorplan check cases: outlines and pins only.
VERSION 5.8 ;
BUSBITCHARS "[]" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.360 BY 33.600 ;
END fakeregfile_128x64

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.720 BY 84.000 ;
END fakeram_256x128

MACRO TAPCELL
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL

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
  SIZE 0.270 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2

MACRO BUFx16f
  CLASS CORE ;
  SIZE 1.188 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx16f

END LIBRARY
