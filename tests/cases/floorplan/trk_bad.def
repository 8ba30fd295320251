# ----------------------------------------------------------------------
# trk_bad.def             Partition floorplan that breaks its rules
# ----------------------------------------------------------------------
# Width off the 1.728 um grid, SRAMs unmirrored and not flush, clk on the
# west edge, det_valid on M7.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85500 86400 ) ;
COMPONENTS 2 ;
    - u_ram0 fakeregfile_128x64 + FIXED ( 24472 52800 ) N ;
    - u_ram1 fakeregfile_128x64 + FIXED ( 53568 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + PORT
            + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 0 43212 ) N ;
    - afe_sample[0] + NET afe_sample[0] + DIRECTION INPUT + USE SIGNAL
        + PORT
            + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 2316 144 ) N ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
        + PORT
            + LAYER M7 ( -16 -144 ) ( 16 144 )
        + FIXED ( 60012 144 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_ram0 wclk ) ( u_ram0 rclk ) ( u_ram1 wclk ) ( u_ram1 rclk ) ;
    - afe_sample[0] ( PIN afe_sample[0] ) ( u_ram0 wdata_in[0] ) ( u_ram1 wdata_in[0] ) ;
    - det_valid ( PIN det_valid ) ( u_ram0 rdata_out[0] ) ;
END NETS
END DESIGN
