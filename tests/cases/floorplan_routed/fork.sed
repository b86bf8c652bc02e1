# The scan input of chain 1's second flop moves onto a hop of chain 0.
/^    - net104 /s/ ( [^ ]* SI )//
/^    - net103 /s/ + USE SIGNAL/ ( u_dispatch.credit\\[1\\]$_SDFFE_PP0P_ SI ) + USE SIGNAL/
