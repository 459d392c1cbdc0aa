# Damages: netlist
# Expected: ready_bound linear_mid: FAIL (worst delay 5 cycles, worst 5 beats
# Expected: ready_bound rgb565_mid: FAIL (worst delay 5 cycles, worst 5 beats
# Expected: ready_bound tile_top: FAIL (worst delay 5 cycles, worst 5 beats
/^ *[A-Za-z0-9_]* \\u_pixel_input\.bl_ready\$[^ ]* *(/{
  :more
  /);[[:space:]]*$/!{
    N
    b more
  }
  s/\.D(\([^)]*\))\(.*\)$/.D(ready_late_2)\2\
 D=\1/
  s/\.CLK(\([^)]*\))\(.*\)\n D=\(.*\)$/.CLK(\1)\2\
 DFFHQNx1_ASAP7_75t_L ready_late_u1 (.CLK(\1),\
    .QN(ready_late_1),\
    .D(\3));\
 DFFHQNx1_ASAP7_75t_L ready_late_u2 (.CLK(\1),\
    .QN(ready_late_2),\
    .D(ready_late_1));/
}
