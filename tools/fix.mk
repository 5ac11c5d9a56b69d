# Release 1.8: revision B1 and the low-power revision with the pixel-port repair (eco/pixel_port_rtl.patch, with
# eco/pixel_port_tb.patch for the bench and eco/pixel_port_formal.patch for the proofs), each synthesized with
# gatesyn and laid out afresh with laypnr by the rules of tools/lp.mk, under build/b1_fix and build/lp_fix. Include
# from the top Makefile after tools/lp.mk.

B1_FIX = LP_DIR=build/b1_fix LP_NAME=kyllini_sde_b1_fix LP_CONFIG=signoff/kyllini_sde_b1_fix.toml \
	LP_LIMITS=signoff/kyllini_sde.limits.toml LP_GRADE= LP_VIEWS_DOC=doc/views_b1_fix \
	LP_RTL_PATCHES="eco/metal_rtl.patch eco/pixel_port_rtl.patch" \
	LP_TB_PATCHES="eco/metal_tb.patch eco/pixel_port_tb.patch" LP_FORMAL_PATCHES=eco/pixel_port_formal.patch

LP_FIX = LP_DIR=build/lp_fix LP_NAME=kyllini_sde_lp_fix LP_CONFIG=signoff/kyllini_sde_lp_fix.toml \
	LP_VIEWS_DOC=doc/views_lp_fix LP_RTL_PATCHES="eco/power_rtl.patch eco/pixel_port_rtl.patch" \
	LP_TB_PATCHES=eco/pixel_port_tb.patch LP_FORMAL_PATCHES=eco/pixel_port_formal.patch

# b1fix-final, lpfix-bench and the like run the lp- rule of the same name for that revision
b1fix-%:
	$(MAKE) lp-$* $(B1_FIX)

lpfix-%:
	$(MAKE) lp-$* $(LP_FIX)
