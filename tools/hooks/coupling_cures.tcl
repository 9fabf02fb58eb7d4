# Coupling cures off at the top

# The layout tool's repairs also buffer nets that switching neighbours might
# slow, which no limit of the specification or of sign-off asks for: at the
# top they took 8,556 buffers after global routing. The setting is kept in
# the database, so every later stage follows it.
set_signoff_parts -noise_cures 0
