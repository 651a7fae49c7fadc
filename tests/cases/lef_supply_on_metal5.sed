# Puts the VDD pin of the block's LEF on Metal5
/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/
