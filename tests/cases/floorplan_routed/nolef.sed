# A delay cell of a hop takes a master that no LEF describes.
s/^\(    - hold102 \)HB1xp67_ASAP7_75t_R /\1HB1xp67_ASAP7_75t_X /
