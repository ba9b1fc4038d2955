# Each input of a gate is timed on its own, as sign-off's timer does it. laypnr otherwise takes inputs on one net
# as switching together and hastens the early edges of the whole gate, by up to 16.6 ps on an AOI322xp5 arc at SS,
# which made the models' hold arcs pessimistic against flat timing.
set_joint_inputs 0
source $::env(KVX_SCRIPT)
