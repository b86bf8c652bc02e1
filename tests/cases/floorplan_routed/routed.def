# Two scan chains of gwd as routed, with hold buffers, delay cells and an inverter pair on the hops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 15000 ) ;
ROW ROW_1_1 asap7sc7p5t 2700 2970 FS DO 270 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2700 3240 N DO 270 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 2700 3510 FS DO 270 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 2700 3780 N DO 270 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_return.read_ptr\[1\]$_SDFFE_PP0P_ SDFHx2_ASAP7_75t_SL + PLACED ( 3510 2970 ) FS ;
    - u_return.g_entry\[4\].word\[97\]$_DFF_P_ SDFHx2_ASAP7_75t_SL + PLACED ( 6480 2970 ) FS ;
    - u_return.g_entry\[7\].word\[97\]$_DFF_P_ SDFHx2_ASAP7_75t_SL + PLACED ( 9450 3240 ) N ;
    - u_dispatch.credit\[0\]$_SDFFE_PP0P_ SDFHx2_ASAP7_75t_SL + PLACED ( 3510 3510 ) FS ;
    - u_dispatch.credit\[1\]$_SDFFE_PP0P_ SDFHx2_ASAP7_75t_SL + PLACED ( 6480 3780 ) N ;
    - hold101 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3132 2970 ) FS ;
    - _072727_ INVx2_ASAP7_75t_SL + PLACED ( 5076 2970 ) FS ;
    - rebuffer12132 INVx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5508 3240 ) N ;
    - _085846_ NAND2xp5_ASAP7_75t_R + PLACED ( 5832 3240 ) N ;
    - _085847_ NAND2xp5_ASAP7_75t_R + PLACED ( 5076 3510 ) FS ;
    - hold102 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8046 2970 ) FS ;
    - hold103 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8694 3240 ) N ;
    - hold104 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5616 3780 ) N ;
    - scan_out_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 11016 3240 ) N ;
    - scan_out_buffer_1 BUFx4_ASAP7_75t_R + PLACED ( 8046 3780 ) N ;
    - load_slew1 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2754 3510 ) FS ;
END COMPONENTS
PINS 6 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 10000 14965 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2952 14958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 3344 14965 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 3984 14965 ) N ;
    - scan_out[0] + NET scan_out_chain_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 16016 14965 ) N ;
    - scan_out[1] + NET scan_out_chain_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 16656 14965 ) N ;
END PINS
NETS 18 ;
    - gpu_clk ( PIN gpu_clk ) ( u_return.read_ptr\[1\]$_SDFFE_PP0P_ CLK ) ( u_return.g_entry\[4\].word\[97\]$_DFF_P_ CLK )
      ( u_return.g_entry\[7\].word\[97\]$_DFF_P_ CLK ) ( u_dispatch.credit\[0\]$_SDFFE_PP0P_ CLK ) ( u_dispatch.credit\[1\]$_SDFFE_PP0P_ CLK ) + USE CLOCK
      + ROUTED M7 ( 10000 3456 ) ( * 14965 )
      NEW M6 ( 3672 3456 ) ( 10000 * )
      NEW M3 ( 3672 3033 ) ( * 3456 )
      NEW M6 ( 10000 3456 ) VIA67
      NEW M3 ( 3672 3456 ) VIA34
      NEW M2 ( 3672 3033 ) VIA23
      NEW M1 ( 3672 3033 ) VIA12 ;
    - scan_en ( PIN scan_en ) ( load_slew1 A ) + USE SIGNAL
      + ROUTED M5 ( 2952 3636 ) ( * 14958 )
      NEW M4 ( 2880 3636 ) ( 2952 * )
      NEW M4 ( 2952 3636 ) VIA45
      NEW M3 ( 2880 3636 ) VIA34
      NEW M2 ( 2880 3636 ) VIA23
      NEW M1 ( 2880 3636 ) VIA12 ;
    - net105 ( load_slew1 Y ) ( u_return.read_ptr\[1\]$_SDFFE_PP0P_ SE ) ( u_return.g_entry\[4\].word\[97\]$_DFF_P_ SE )
      ( u_return.g_entry\[7\].word\[97\]$_DFF_P_ SE ) ( u_dispatch.credit\[0\]$_SDFFE_PP0P_ SE ) ( u_dispatch.credit\[1\]$_SDFFE_PP0P_ SE ) + USE SIGNAL
      + ROUTED M4 ( 3033 3420 ) ( 9801 * )
      NEW M3 ( 3033 3420 ) ( * 3600 )
      NEW M3 ( 3033 3420 ) VIA34
      NEW M2 ( 3033 3600 ) VIA23
      NEW M1 ( 3033 3600 ) VIA12 ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold101 A ) + USE SIGNAL
      + ROUTED M7 ( 3344 3168 ) ( * 14965 )
      NEW M6 ( 3213 3168 ) ( 3344 * )
      NEW M6 ( 3344 3168 ) VIA67
      NEW M5 ( 3213 3168 ) VIA56
      NEW M4 ( 3213 3168 ) VIA45
      NEW M3 ( 3213 3168 ) VIA34
      NEW M2 ( 3213 3168 ) VIA23
      NEW M1 ( 3213 3168 ) VIA12 ;
    - net101 ( hold101 Y ) ( u_return.read_ptr\[1\]$_SDFFE_PP0P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 3375 3105 ) RECT ( 5 -9 23 9 )
      NEW M3 ( 3375 3105 ) ( * 3177 )
      NEW M2 ( 3375 3177 ) ( 3645 * )
      NEW M2 ( 3375 3177 ) VIA23
      NEW M1 ( 3645 3177 ) VIA12 ;
    - _012546_ ( u_return.read_ptr\[1\]$_SDFFE_PP0P_ QN ) ( _072727_ A ) ( _085847_ A ) + USE SIGNAL
      + ROUTED M3 ( 4761 3069 ) ( * 3609 )
      NEW M2 ( 4761 3069 ) ( 5157 * )
      NEW M2 ( 4761 3609 ) ( 5157 * )
      NEW M2 ( 4761 3069 ) VIA23
      NEW M2 ( 4761 3609 ) VIA23
      NEW M1 ( 5157 3069 ) VIA12
      NEW M1 ( 5157 3609 ) VIA12 ;
    - _023413_ ( _072727_ Y ) ( _085846_ B ) ( rebuffer12132 A ) + USE SIGNAL
      + ROUTED M3 ( 5265 3105 ) ( * 3339 )
      NEW M2 ( 5265 3339 ) ( 5913 * )
      NEW M2 ( 5265 3339 ) VIA23
      NEW M1 ( 5589 3339 ) VIA12
      NEW M1 ( 5913 3339 ) VIA12 ;
    - net12132 ( rebuffer12132 Y ) ( u_return.g_entry\[4\].word\[97\]$_DFF_P_ SI ) ( _085846_ A ) + USE SIGNAL
      + ROUTED M3 ( 5697 3105 ) RECT ( -9 -23 9 -5 )
      NEW M4 ( 5697 3168 ) ( 6633 * )
      NEW M3 ( 5697 3168 ) ( * 3375 )
      NEW M3 ( 6633 3105 ) ( * 3168 )
      NEW M3 ( 5697 3168 ) VIA34
      NEW M3 ( 6633 3168 ) VIA34
      NEW M2 ( 6633 3105 ) VIA23
      NEW M1 ( 6633 3105 ) VIA12 ;
    - _012547_ ( u_return.g_entry\[4\].word\[97\]$_DFF_P_ QN ) ( hold102 A ) + USE SIGNAL
      + ROUTED M2 ( 7731 3033 ) ( 8127 * )
      NEW M1 ( 7731 3033 ) VIA12
      NEW M1 ( 8127 3033 ) VIA12 ;
    - net102 ( hold102 Y ) ( hold103 A ) + USE SIGNAL
      + ROUTED M3 ( 8181 3033 ) ( * 3375 )
      NEW M2 ( 8181 3375 ) ( 8775 * )
      NEW M2 ( 8181 3033 ) VIA23
      NEW M2 ( 8181 3375 ) VIA23
      NEW M1 ( 8775 3375 ) VIA12 ;
    - net103 ( hold103 Y ) ( u_return.g_entry\[7\].word\[97\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 8883 3375 ) ( 9585 * )
      NEW M1 ( 8883 3375 ) VIA12
      NEW M1 ( 9585 3375 ) VIA12 ;
    - _012534_ ( u_return.g_entry\[7\].word\[97\]$_DFF_P_ QN ) ( scan_out_buffer_0 A ) + USE SIGNAL
      + ROUTED M2 ( 10701 3375 ) ( 11097 * )
      NEW M1 ( 10701 3375 ) VIA12
      NEW M1 ( 11097 3375 ) VIA12 ;
    - scan_out_chain_0 ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL
      + ROUTED M7 ( 16016 3312 ) ( * 14965 )
      NEW M6 ( 11313 3312 ) ( 16016 * )
      NEW M6 ( 16016 3312 ) VIA67
      NEW M5 ( 11313 3312 ) VIA56
      NEW M4 ( 11313 3312 ) VIA45
      NEW M3 ( 11313 3312 ) VIA34
      NEW M2 ( 11313 3312 ) VIA23
      NEW M1 ( 11313 3312 ) VIA12 ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_dispatch.credit\[0\]$_SDFFE_PP0P_ SI ) + USE SIGNAL
      + ROUTED M7 ( 3984 3744 ) ( * 14965 )
      NEW M6 ( 3645 3744 ) ( 3984 * )
      NEW M6 ( 3984 3744 ) VIA67
      NEW M5 ( 3645 3744 ) VIA56
      NEW M4 ( 3645 3744 ) VIA45
      NEW M3 ( 3645 3744 ) VIA34
      NEW M2 ( 3645 3744 ) VIA23
      NEW M1 ( 3645 3744 ) VIA12 ;
    - _016869_ ( u_dispatch.credit\[0\]$_SDFFE_PP0P_ QN ) ( hold104 A ) ( _085847_ B ) + USE SIGNAL
      + ROUTED M3 ( 5157 3645 ) ( * 3915 )
      NEW M2 ( 4761 3645 ) ( 5157 * )
      NEW M2 ( 5157 3915 ) ( 5697 * )
      NEW M2 ( 5157 3645 ) VIA23
      NEW M2 ( 5157 3915 ) VIA23
      NEW M1 ( 4761 3645 ) VIA12
      NEW M1 ( 5697 3915 ) VIA12 ;
    - net104 ( hold104 Y ) ( u_dispatch.credit\[1\]$_SDFFE_PP0P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 5805 3915 ) ( 6633 * )
      NEW M1 ( 5805 3915 ) VIA12
      NEW M1 ( 6633 3915 ) VIA12 ;
    - _016870_ ( u_dispatch.credit\[1\]$_SDFFE_PP0P_ QN ) ( scan_out_buffer_1 A ) + USE SIGNAL
      + ROUTED M2 ( 7731 3915 ) ( 8127 * )
      NEW M1 ( 7731 3915 ) VIA12
      NEW M1 ( 8127 3915 ) VIA12 ;
    - scan_out_chain_1 ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL
      + ROUTED M7 ( 16656 3852 ) ( * 14965 )
      NEW M6 ( 8343 3852 ) ( 16656 * )
      NEW M6 ( 16656 3852 ) VIA67
      NEW M5 ( 8343 3852 ) VIA56
      NEW M4 ( 8343 3852 ) VIA45
      NEW M3 ( 8343 3852 ) VIA34
      NEW M2 ( 8343 3852 ) VIA23
      NEW M1 ( 8343 3852 ) VIA12 ;
END NETS
END DESIGN
