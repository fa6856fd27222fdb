# -----------------------------------------------------------------------------
# parasitics.tcl: wire estimates that foretell sign-off's extraction
# -----------------------------------------------------------------------------

# laypnr's estimates follow a rules file once it is named. Sign-off extracts
# the slow corner with the kit's max rules, which give about twice the
# capacitance of the platform's wire values, so the flow estimates by those.
set_extraction_rules_file -flow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
