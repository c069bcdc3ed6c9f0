# Sign-off runs, each with its own report folder

SIGNOFF_CONFIG := signoff/cactus_hcd.toml
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-function signoff-early signoff-full signoff-record signoff-release

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full

# A full run that renews runs/signoff.csv, for after a change that moves the main figures
signoff-record:
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record

# The release bars: nothing may stand open
signoff-release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release

# Everything from the checkout to the GDS and views of release 1.1, of its ECO, of the 1.2 GHz
# grade, of the low-power build, of revisions A0 and A1 and of the compact derivative, then for
# each layout the sign-off command at the release bars, the hand-off views against its figures and
# the own checks, and the module-level mutant proofs and the long benches that answer the mutants'
# survivors. All of them always run, and the target fails when any fails. Release 1.1's placement,
# whose pins the later layouts keep, and the low-power build, which A0 starts from, come first. The
# other layouts are then built in two groups side by side, the compact derivative after A1's layout
# in the revisions' group, and the checks run in four chains, each sign-off run with
# SIGNOFF_CHAIN_JOBS workers, since a single run keeps only part of the machine busy. The fourth
# chain holds A1's own checks of the metal fix, which run on one or two threads each, then the
# compact derivative's sign-off and checks. Revision A0 has the low-power build's RTL, so the
# low-power build's mutant proofs, wrap bench and lockstep run serve it too.
SIGNOFF_CHAIN_JOBS ?= 5
# A sign-off run holds about 8 GB besides its workers, and four side by side ran the machine out of
# memory in the first release run of release 1.6. Each sign-off step of a chain therefore holds one
# of three slots (a lock file in the build's sign-off folder) and waits while all three are taken.
SIGNOFF_SLOTS ?= 1 2 3
SIGNOFF_SLOTTED ?= $(filter %signoff-release,$(foreach chain,$(SIGNOFF_CHAINS),$(SIGNOFF_CHAIN_$(chain))))
SIGNOFF_BUILD_releases := finish gds views check-views equiv-final eco1 eco1-check-views g1200 g1200-check-views
SIGNOFF_BUILD_revisions := a0 a0-check-views a1-synth a1-eco a1-check-views compact compact-check-views
SIGNOFF_CHAIN_releases := signoff-release check-handoff-timing own-checks mutant-proofs \
  eco1-signoff-release eco1-check-handoff-timing eco1-own-checks eco1-check-abstract eco1-mutant-proofs \
  eco1-epoch-wrap eco1-frozen-except
SIGNOFF_CHAIN_builds := g1200-signoff-release g1200-check-handoff-timing g1200-own-checks g1200-check-abstract \
  g1200-mutant-proofs g1200-check-floorplan g1200-epoch-wrap g1200-report-count \
  lp-signoff-release lp-check-handoff-timing lp-own-checks lp-check-abstract lp-mutant-proofs \
  lp-check-floorplan lp-epoch-wrap lp-lockstep lp-lockstep-bad lp-bank-clocks
SIGNOFF_CHAIN_revisions := a0-signoff-release a0-check-handoff-timing a0-own-checks a0-check-abstract \
  a0-check-floorplan a0-spares a0-spares-bad a0-untimed-bad a0-bank-clocks \
  a1-signoff-release a1-check-handoff-timing a1-own-checks a1-check-abstract a1-bank-clocks
SIGNOFF_CHAIN_metal := a1-drc-touched a1-equiv-final a1-equiv-final-bad a1-masks a1-masks-bad a1-mutant-proofs \
  a1-epoch-wrap a1-model-test a1-lockstep a1-lockstep-bad a1-bench-live-bad a1-withdraw-bad \
  compact-signoff-release compact-check-handoff-timing compact-own-checks compact-check-abstract \
  compact-check-abstract-bad compact-check-floorplan compact-check-floorplan-bad compact-power-sources \
  compact-power-sources-bad compact-spares compact-spares-bad compact-bank-clocks compact-equiv-placed
SIGNOFF_CHAINS := releases builds revisions metal

# A release run of revision A1 and the compact derivative alone, for a change that only they carry:
# the same rebuild of every layout, then their steps of the chains above in three chains of their
# own, A1's sign-off, A1's metal checks and the derivative's
SIGNOFF_CHAIN_a1_release := $(filter a1-%,$(SIGNOFF_CHAIN_revisions))
SIGNOFF_CHAIN_a1_metal := $(filter a1-%,$(SIGNOFF_CHAIN_metal))
SIGNOFF_CHAIN_compact := $(filter compact-%,$(SIGNOFF_CHAIN_metal))
SIGNOFF_PART_CHAINS := a1_release a1_metal compact

# What the groups and chains share is made first and then marked old for them, so that no two of
# them ever write the same file
SIGNOFF_OLD_BUILD = $(addprefix -o ,$(ECO1_DESIGN) $(G12_DESIGN) $(LP_DESIGN) $(A1_DESIGN) $(ECO1_DIR)/src.sum \
  $(G12_DIR)/src.sum $(LP_DIR)/src.sum $(A1_DIR)/src.sum $(LP_PINS) $(G12_PINS) $(LP_NETLIST) $(LP_SYN)/synth.sum)
SIGNOFF_OLD = $(SIGNOFF_OLD_BUILD) $(addprefix -o ,$(A1_NETLIST) $(A1_SYN)/synth.sum $(A1_LAYOUT_FILES) \
  $(A1_PNR)/7_eco.sum $(A1_PNR)/7_eco.rpt $(A1_PNR)/7_eco_spares.txt)

.PHONY: $(addprefix signoff-chain-,$(SIGNOFF_CHAINS) $(SIGNOFF_PART_CHAINS)) $(addprefix signoff-build-,releases revisions) \
  signoff-builds signoff-a1-compact
signoff: signoff-builds
	$(MAKE) -k -j4 $(addprefix signoff-chain-,$(SIGNOFF_CHAINS))

signoff-a1-compact: signoff-builds
	$(MAKE) -k -j3 $(addprefix signoff-chain-,$(SIGNOFF_PART_CHAINS))

signoff-builds:
	$(MAKE) kit synth place $(ECO1_DESIGN) $(G12_DESIGN) $(LP_DESIGN) $(A1_DESIGN) $(LP_PINS) $(G12_PINS)
	$(MAKE) lp lp-check-views
	$(MAKE) -j2 $(addprefix signoff-build-,releases revisions)

# One target after another, each with the whole job count of a layout stage, since a view or check
# target names the layout's files and must wait for them
$(addprefix signoff-build-,releases revisions): signoff-build-%:
	@for step in $(SIGNOFF_BUILD_$*); do \
	  $(MAKE) -j1 $(SIGNOFF_OLD_BUILD) $$step || exit 1; \
	done

$(addprefix signoff-chain-,$(SIGNOFF_CHAINS) $(SIGNOFF_PART_CHAINS)): signoff-chain-%:
	@mkdir -p $(BUILD)/signoff; status=0; \
	for step in $(SIGNOFF_CHAIN_$*); do \
	  case " $(SIGNOFF_SLOTTED) " in *" $$step "*) slots="$(SIGNOFF_SLOTS)";; *) slots="";; esac; \
	  while :; do \
	    if [ -z "$$slots" ]; then \
	      $(MAKE) -j1 $(SIGNOFF_OLD) SIGNOFF_JOBS=$(SIGNOFF_CHAIN_JOBS) $$step; code=$$?; break; \
	    fi; \
	    for slot in $$slots; do \
	      flock -n -E 75 $(BUILD)/signoff/slot$$slot $(MAKE) -j1 $(SIGNOFF_OLD) SIGNOFF_JOBS=$(SIGNOFF_CHAIN_JOBS) $$step; \
	      code=$$?; [ $$code -ne 75 ] && break 2; \
	    done; \
	    sleep 20; \
	  done; \
	  [ $$code -eq 0 ] || { status=1; echo "signoff: $$step FAILED"; }; \
	done; \
	exit $$status

# Further DRC draws: sign-off's deck judges a fifth of the die's windows a run, and --seed draws
# others (make drc-seed-2, drc-seed-3, ...); drc-windows gives the share of the die that the
# draws in DRC_RUNS covered together
DRC_WINDOWS := 682
DRC_RUNS ?= $(wildcard $(BUILD)/signoff/release/drc $(BUILD)/signoff/drc-seed*/drc)

.PHONY: drc-windows
drc-seed-%:
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/drc-seed$*

drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --total $(DRC_WINDOWS) --def $(PNR_DIR)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --macro fakeram7_256x256 $(DRC_RUNS)
