# Place-and-route settings kept in the database for every later stage
# The repairs must not buffer nets that run over or into a hardened block
# against crosstalk, which no limit of the specification asks for.
set_signoff_parts -noise_cures 0
