# Shell packing from a locked placement, as nextpnr-ecp5 --pre-place
#
# Binds the shell's unconstrained placement (HCNN_SHELL_LOCK) and packs it
# into the boxes before the placer starts, so that nothing is left to place.

exec(open("flow/regions.py").read())
exec(open("flow/shell_pack.py").read())
