# Cut scan chain 3 for the scan shift test: its scan input is tied low
s/(scan_in\[3\])/(1'b0)/
