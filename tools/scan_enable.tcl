# scan_en buffer tree

# The constraints hold scan_en constant in every mode, and the repair leaves the nets of
# such ports with all their loads unless it is told to buffer them too.
repair_design -case_ports
