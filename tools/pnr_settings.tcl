# crosstalk cures off
# laypnr buffers nets against crosstalk even without set_signoff_aim, on resets, SRAM inputs and
# wires over macros. No limit of the block asks for it, and at this size it crowds the routes.
set_signoff_parts -noise_cures 0
