# Reach check: four XOR2 at the engine's south-west corner

level engine

# Four neighbouring valid bits of bucket bank 0 stand within 7 um of the corner, where only three
# XOR2 spares lie within reach, so the fourth function must stop the stage.
add XOR2 valid_change_90 A=u_bucket.valid_bits[0][90]$_SDFFE_PP0P_/QN B=u_bucket.valid_bits[0][91]$_SDFFE_PP0P_/QN
add XOR2 valid_change_91 A=u_bucket.valid_bits[0][91]$_SDFFE_PP0P_/QN B=u_bucket.valid_bits[0][92]$_SDFFE_PP0P_/QN
add XOR2 valid_change_92 A=u_bucket.valid_bits[0][92]$_SDFFE_PP0P_/QN B=u_bucket.valid_bits[0][93]$_SDFFE_PP0P_/QN
add XOR2 valid_change_93 A=u_bucket.valid_bits[0][93]$_SDFFE_PP0P_/QN B=u_bucket.valid_bits[0][94]$_SDFFE_PP0P_/QN
