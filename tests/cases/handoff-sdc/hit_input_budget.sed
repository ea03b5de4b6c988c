# Bad input of the hand-off SDC check: the hit streams' input budget 1 ps longer than the working SDC's
/^set_input_delay .* -max 3\.33 \[get_ports hit_\*\]$/s/ -max 3\.33 / -max 3.331 /
