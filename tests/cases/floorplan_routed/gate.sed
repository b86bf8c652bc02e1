# The second delay cell of a hop becomes a two-input gate.
s/^\(    - hold103 \)HB2xp67_ASAP7_75t_R /\1AND2x2_ASAP7_75t_R /
