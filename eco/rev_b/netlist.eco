# Revision B: ID register version 0x4B430002

level cluster

# Bit 1 of the read data takes the identifier term
# _31422_/Y reads the ID address as a local register, and _31392_/Y is the rest of bit 1.
cut u_regport.reg_rdata[1]$_SDFFE_PP0P_/D
add OR2 version_bit1 A=_31392_/Y B=_31422_/Y Y=u_regport.reg_rdata[1]$_SDFFE_PP0P_/D

# Bit 0 loses it
cut u_regport.reg_rdata[0]$_SDFFE_PP0P_/D
add INV identifier_low A=_31422_/Y
add AND2 version_bit0 A=_31387_/Y B=identifier_low/Y Y=u_regport.reg_rdata[0]$_SDFFE_PP0P_/D
