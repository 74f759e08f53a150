# ============================================================================
# short_pad_ring.def
# Three pads on two edges, one without a port
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_pad_ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3460000 2640000 ) ;

COMPONENTS 6 ;
- u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1866000 2320000 ) FS ;
- IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 1871000 2500000 ) FS ;
- u_pad_spare sg13g2_IOPadIn + FIXED ( 1984000 2320000 ) FS ;
- IO_BOND_u_pad_spare bondpad_70x70 + FIXED ( 1989000 2500000 ) FS ;
- u_pad_clk_core sg13g2_IOPadIn + FIXED ( 140000 1000000 ) FW ;
- IO_BOND_u_pad_clk_core bondpad_70x70 + FIXED ( 70000 1005000 ) FW ;
END COMPONENTS

PINS 2 ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 3 ;
- rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) ( IO_BOND_u_pad_rst_n pad ) ;
- spare ( u_pad_spare pad ) ( IO_BOND_u_pad_spare pad ) ;
- clk_core ( PIN clk_core ) ( u_pad_clk_core pad ) ( IO_BOND_u_pad_clk_core pad ) ;
END NETS

END DESIGN
