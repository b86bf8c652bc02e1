# The flop behind the inverter pair loses its scan input.
/^    - net12132 /s/ ( [^ ]* SI )//
