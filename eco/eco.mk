# Metal-only ECO on the base's routed top
#
# rtl/, tb/ and the flow stay as the base has them, so that make rebuilds the
# base. The change is applied to a copy under $(ECO_BUILD)/src.
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch

.PHONY: eco-source eco-bench

# Sources with the change applied
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r Makefile designs rtl tb model tests scripts flow constraints signoff $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/eco
	cp eco/eco.mk $(ECO_SRC)/eco/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# The patched bench on the patched RTL
eco-bench: eco-source
	$(MAKE) -C $(ECO_SRC) bench BUILD=$(abspath $(ECO_BUILD))/build

# Base fingerprint
# Each level's instance, master and location list and the digest of its
# base layers. base-fingerprint-record copies the build's into runs/ from the
# base's release run; eco-check-base fails where a rebuilt base differs.
FINGERPRINT_BUILD = $(BUILD)/fingerprint
FINGERPRINT_RECORD = runs/base_fingerprint
FINGERPRINT_LEVELS = teq_lane osorno_teq

.PHONY: base-fingerprint base-fingerprint-record eco-check-base

base-fingerprint:
	mkdir -p $(FINGERPRINT_BUILD)
	for level in $(FINGERPRINT_LEVELS); do \
	  FINGERPRINT_DB=$(BUILD)/$$level/6_final.odb FINGERPRINT_LIST=$(FINGERPRINT_BUILD)/$$level.instances \
	    openroad -no_init -no_splash -threads 1 -exit scripts/eco/instances.tcl || exit 1; \
	  gzip -n -f $(FINGERPRINT_BUILD)/$$level.instances || exit 1; \
	  $(PYTHON_EXE) scripts/eco/base_layers.py $(BUILD)/$$level/6_final.gds $$level \
	    > $(FINGERPRINT_BUILD)/$$level.base_layers || exit 1; \
	done

base-fingerprint-record: base-fingerprint
	mkdir -p $(FINGERPRINT_RECORD)
	cp $(addprefix $(FINGERPRINT_BUILD)/,$(foreach level,$(FINGERPRINT_LEVELS),$(level).instances.gz $(level).base_layers)) \
	  $(FINGERPRINT_RECORD)/

eco-check-base: base-fingerprint
	@for level in $(FINGERPRINT_LEVELS); do \
	  for file in $$level.instances.gz $$level.base_layers; do \
	    test -f $(FINGERPRINT_RECORD)/$$file || { echo "eco-check-base: no recorded $$file"; exit 1; }; \
	  done; \
	  if ! cmp -s <(zcat $(FINGERPRINT_RECORD)/$$level.instances.gz) <(zcat $(FINGERPRINT_BUILD)/$$level.instances.gz); then \
	    echo "eco-check-base: $$level instances differ from the recorded base:"; \
	    diff <(zcat $(FINGERPRINT_RECORD)/$$level.instances.gz) <(zcat $(FINGERPRINT_BUILD)/$$level.instances.gz) | head -10; \
	    exit 1; \
	  fi; \
	  if ! cmp -s $(FINGERPRINT_RECORD)/$$level.base_layers $(FINGERPRINT_BUILD)/$$level.base_layers; then \
	    echo "eco-check-base: $$level base layers differ from the recorded base"; \
	    exit 1; \
	  fi; \
	  echo "eco-check-base: $$level matches the recorded base"; \
	done
