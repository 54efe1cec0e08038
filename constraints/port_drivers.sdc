# Port drivers

# Drive every input, the clock included, from the ingress buffer of the specification.
# Views of a hardened level are written without this file, because the timing model would
# otherwise count the clock port's driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
