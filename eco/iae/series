# Patches applied in this order to copies of rtl/, model/ and tb/ by make iae-sources
model.patch
rtl-written-flag.patch
rtl.patch
tb.patch
rtl-events.patch
rtl-reset.patch
