# Place-and-route settings for the sessions that write the timing views
# Gates whose inputs share a net are timed one input at a time, as OpenSTA
# times them in sign-off and at the level above. The router's default,
# all such inputs switching together, moved the top's APB arcs by up to 16%.
set_joint_inputs 0
