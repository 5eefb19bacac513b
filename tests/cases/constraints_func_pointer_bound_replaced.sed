# Gray pointer bits back in the default set of the synchroniser first stages
# Refused by: pointer bound
# The generic 888.889 ps bounds to every clk_core and clk_fec first stage come after the pointers' 700 ps, so on
# the pointer bits they replace it.
/if {\$pattern eq "\*\/metastable\*\/D" && \[string match \*_pointer_synchronizer\/\* \$name\]} {/,/^    }$/d
