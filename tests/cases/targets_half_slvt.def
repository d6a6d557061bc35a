VERSION 5.8 ;
DESIGN bad_flavours ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
- cell0 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell1 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- cell2 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- cell3 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- cell4 INVx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- cell5 INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
