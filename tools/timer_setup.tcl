# inputs of a gate that carry one signal are timed one by one, as sign-off's OpenSTA times them;
# laypnr's default (set_joint_inputs 1) adds about 5 ps to such an arc
set_joint_inputs 0
