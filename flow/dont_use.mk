# Cells barred from synthesis

# The platform's dont-use list plus DFFHQx4, which has no scan twin, SLVT, which is
# kept for repair, and the gates whose input pins the router could not reach cleanly.
# The platform sets this list itself, so only make's command line can replace it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_SL \
  AO221x* AO222x* OA222x* OA33x* AO32x*
