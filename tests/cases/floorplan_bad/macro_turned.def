VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlc_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256176 159840 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 4724 BY 1 STEP 54 0 ;
ROW ROW_587 asap7sc7p5t 540 159030 FS DO 4724 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- capture_a fakeram_256x128 + PLACED ( 15552 75264 ) S ;
- stage_east fakeram_256x64 + PLACED ( 238916 117264 ) FN ;
- stage_back fakeram_256x64 + PLACED ( 160002 117264 ) N ;
- stage_front fakeram_256x64 + PLACED ( 177722 117264 ) N ;
END COMPONENTS
END DESIGN
