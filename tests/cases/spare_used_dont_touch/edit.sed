# deliberate test input: the dont_touch table of the used spares with unused spares and tie nets changed
s/^inst spare_c12_nand2_0 1$/inst spare_c12_nand2_0 0/
s/^inst spare_c12_tielo 1$/inst spare_c12_tielo 0/
s/^inst spare_c12_sdff_0 0$/inst spare_c12_sdff_0 1/
s/^net spare_c12_low 1$/net spare_c12_low 0/
/^inst spare_c13_inv_0 1$/d
/^net spare_c13_low 1$/d
$a inst spare_c99_inv_0 1
$a net spare_c55_sdff_0_chain 0
