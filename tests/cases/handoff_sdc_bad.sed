# Spoils a hand-off SDC for the handoff-sdc-bad target: the constraints source a helper instead
# of standing alone, and out_data[5] is misnamed, so its output delays match no port.
/^current_design /a source /opt/signoff/sdc.tcl
s/{out_data\[5\]}/{out_bits[5]}/g
