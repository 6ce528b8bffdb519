pps_seen_set PPS_SEEN clear after a pulse
pps_seen_sticky PPS_SEEN clear after the pulse that the sticky reads follow
pps_seen_clear PPS_SEEN clear after the pulse before the clearing writes
pps_seen_clear_pulse PPS_SEEN clear after the pulse before the clear against a pulse
pps_seen_reset PPS_SEEN clear after the pulse before the resets
