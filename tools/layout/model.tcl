# laypnr: gates whose inputs carry one signal are timed input by input, as
# sign-off's timer does, so that the timing models keep none of the joint
# switching delay of laypnr's own timer
set_joint_inputs 0
