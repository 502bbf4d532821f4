# Layout tool settings kept in the design

# Turn off the buffering of nets into and over the lanes against switching neighbours. No limit of the
# specification or of sign-off asks for it, and at the top it added about 21,000 buffers at global route.
# Slew, capacitance and fanout limits are still repaired on every net.
set_signoff_parts -noise_cures 0
