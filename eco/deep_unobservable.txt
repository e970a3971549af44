# mutants of eco/deep.patch that no run of the bench can catch, read by make deep-patch-mutants: place, change as
# the patch-mutant check lists it, and the reason, separated by tabs. The check fails when one of them is
# caught or is no longer drawn. Each reason is an argument from the RTL, not a proof
rtl/rtr_alloc.sv:203	bit 0 of 1'b0 inverted	the reset value of receiver_full[o] stands only from the last edge of the core reset to the first edge after it, which writes the flag anew without reading it; the flag is read only through OPEN into read_low, which samples on an access, and the request synchronizer that starts an access is held by the same reset, so the first access samples at the third edge after the reset ends, when the flag holds the value written at the second
