# SYNTHESIS
# $(call synthesize,LEVEL,SDC,LIBRARIES,BLACKBOXES,SOURCES)
SYNTH_THREADS ?= 4
SYNTH_LEAK_PRICE ?= 0.5
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	/usr/bin/time -f '%e s %M KB' -o build/$(1)/synth.time gatesyn tools/synth.tcl $(1) $(2) build/$(1) "$(3)" "$(4)" $(5) > build/$(1)/synth.log 2>&1

# LAYOUT
# $(call layout,LEVEL,SCRIPT,LOG); wall time and peak memory go beside the log
layout = LEVEL=$(1) /usr/bin/time -f '%e s %M KB' -o $(basename $(3)).time laypnr -exit $(2) > $(3) 2>&1

# PICTURE
# $(call picture,LEVEL,STAGE)
picture = LEVEL=$(1) STAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	> build/$(1)/picture.log 2>&1
