VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sts_combiner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3023580 2167840 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6529 BY 1 STEP 460 0 ;
ROW ROW_788 unithd 10120 2154240 N DO 6529 BY 1 STEP 460 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
