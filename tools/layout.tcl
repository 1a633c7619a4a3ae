# Repairs would otherwise buffer nets against crosstalk, which no limit
# asks for and which crowds the routes.
set_signoff_parts -noise_cures 0
