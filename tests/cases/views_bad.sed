# Abstract bad case

# Move the VDD pin down to M7
/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M7 ;/

# Drop the apb_pready pin
/^  PIN apb_pready$/,/^  END apb_pready$/d

# Obstruct M8
/^  OBS$/a\
    LAYER M8 ;\
     RECT  0 0 273.078 162.27 ;
