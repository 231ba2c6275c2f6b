# synthesis of the patched copy, with the release's script and settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco1-synth

# The sub-make keeps its own stamp, so the netlist is rewritten only for new content. Later
# stages stamp the netlist's content and name this target rather than the file.
eco1-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL='$(ECO_RTL)'

