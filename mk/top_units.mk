.PHONY: units-top

units: units-top

# the register file, AXI slave and clocks at their ports: every register,
# and each lane's status and high-water fields from distinct values
units-top:
	tests/units/top/run.sh
