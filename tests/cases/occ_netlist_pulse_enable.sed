# The pulse gate of the controller opens on scan_en in place of its pulse enable
/\\u_occ_[a-z]*\.u_pulse_gate\.u_icg /s/\.ENA([^)]*)/.ENA(scan_en)/
