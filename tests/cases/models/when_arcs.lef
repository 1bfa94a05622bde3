VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO when_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN clk DIRECTION INPUT ; USE CLOCK ; PORT LAYER M4 ; RECT 0 1 0.1 1.1 ; END END clk
  PIN se DIRECTION INPUT ; USE SIGNAL ; PORT LAYER M4 ; RECT 0 2 0.1 2.1 ; END END se
  PIN d DIRECTION INPUT ; USE SIGNAL ; PORT LAYER M4 ; RECT 0 3 0.1 3.1 ; END END d
  PIN q_mode DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER M4 ; RECT 0 4 0.1 4.1 ; END END q_mode
  PIN q_shared DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER M4 ; RECT 0 5 0.1 5.1 ; END END q_shared
  PIN q_default DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER M4 ; RECT 0 6 0.1 6.1 ; END END q_default
END when_block
END LIBRARY
