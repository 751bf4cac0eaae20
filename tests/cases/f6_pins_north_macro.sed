# Move the six-level derivative's easternmost north pin, apb_paddr[0], from
# x = 129.180 um to x = 134.028 um, in front of heap level 6's macros; the
# order along the edge stays A0's
/^    - apb_paddr\[0\] + NET apb_paddr\[0\] /,/ N ;$/s/^\( *+ [A-Z]* ( \)129180\( 107958 ) N ;\)$/\1134028\2/
