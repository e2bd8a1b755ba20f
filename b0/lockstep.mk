# LOCKSTEP SIMULATION
.PHONY: b0-lockstep b0-lockstep-break

b0-lockstep: $(A1_RTL_DIR)/patched $(B0_RTL_DIR)/patched
	python3 checks/lockstep.py

# One clock gate of B0 is held shut, and the target passes only when the comparison catches it.
b0-lockstep-break: $(A1_RTL_DIR)/patched $(B0_RTL_DIR)/patched
	python3 checks/lockstep.py --break
