# Compressor trees
# Flatten every carry-save tree into its multiplier before synthesis marks
# each module to be kept. Behind a kept boundary the constant bits of the
# partial-product rows no longer fold into the tree, and the register bits
# that they make constant are no longer removed.
select -assert-min 1 t:rsp_csa_tree*
flatten t:rsp_csa_tree*
select -assert-none t:rsp_csa_tree*
