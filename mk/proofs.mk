proofs_build := $(abspath build/proofs)
proof_names := mutant90

.PHONY: proofs

proofs: $(proof_names:%=$(proofs_build)/%.pass)

# sby resolves its [files] from the working directory, so it runs from the checkout
$(proofs_build)/%.pass: tests/mutants/%.sby tests/mutants/%_props.sv rtl/selector.sv
	mkdir -p $(proofs_build)
	rm -f $@
	sby -f -d $(proofs_build)/$* $<
	touch $@
