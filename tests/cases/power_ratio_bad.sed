# Power ratio bad case

# Tie the scan enable of every integrated clock gate high, so that each gate stays open
/^[[:space:]]*ICG[[:alnum:]_]*[[:space:]]/,/;[[:space:]]*$/s/\.SE([^)]*)/.SE(1'b1)/
