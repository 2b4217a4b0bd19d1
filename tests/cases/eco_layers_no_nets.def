# A layout whose NETS section is missing, so no wire can be compared.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saluda_sme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3036480 1897560 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
