# ack_data[0] moves to M3, VDD loses its M8 straps and M9 is blocked.
/^  PIN ack_data\[0\]$/,/^  END ack_data\[0\]$/s/LAYER M4 ;/LAYER M3 ;/
/^  PIN VDD$/,/^  END VDD$/{
  /LAYER M8 ;/,/^    END$/{
    /RECT/d
  }
}
/^  OBS$/a\
    LAYER M9 ;\
     RECT  0.000 0.000 10.000 10.000 ;
