# A bad input of check_floorplan.py: a square die of 150 x 150 um with two
# rows, no cells and no pins, against the frozen 3:2 outline.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bromyard_lbt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 2270 FS DO 2700 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
