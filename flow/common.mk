# Flow settings shared by every stage

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Tools and threads
# A placement or a detailed route repeats exactly only at the thread count it ran
# with, so each level's sessions are pinned to the counts of the builds that the
# run records name. NUM_THREADS or ROUTE_THREADS given on the command line sets
# every level instead.
NUM_THREADS ?= 4
THREADS_kpn_gen := 4
THREADS_kpn_app := 4
THREADS_kpn_top := 6
ROUTE_THREADS_kpn_gen := 5
ROUTE_THREADS_kpn_app := 4
ROUTE_THREADS_kpn_top := 6
given = $(filter command line,$(origin $(1)))
level_threads = $(if $(call given,NUM_THREADS),$(NUM_THREADS),$(THREADS_$(1)))
route_threads = $(if $(call given,ROUTE_THREADS),$(ROUTE_THREADS),$(if $(call given,NUM_THREADS),$(NUM_THREADS),$(ROUTE_THREADS_$(1))))
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
SIGNOFF ?= signoff
PYTHON ?= python3
export TMPDIR := /tmp

# Levels and their short names
LEVELS := kpn_gen kpn_app kpn_top
BUILD := build
level_of = $(patsubst %,kpn_%,$(1))

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export FLOW_HOME

# Threshold flavours that synthesis maps to. LVT, the first, gives the flops,
# ties and buffers, and the mapper takes SLVT only where a path needs it
# (5 to 16% of the cells at synthesis, against the limit of 28%). With LVT
# alone the generator and the adder tree miss the period before any wire is
# placed, and RVT is slower at the same area. RVT is still read, because the
# RTL instantiates its clock gate and tie cells.
VT_FLAVOURS ?= LVT SLVT
vt_suffix = $(patsubst SLVT,SL,$(patsubst LVT,L,$(patsubst RVT,R,$(1))))
PRIMARY_VT := $(call vt_suffix,$(firstword $(VT_FLAVOURS)))
READ_VT := $(sort $(VT_FLAVOURS) RVT)

# $(call kit_libs,CORNER,FLAVOURS): Liberty files of the standard cells
kit_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS := $(call kit_libs,SS,$(READ_VT))
TT_LIBS := $(call kit_libs,TT,$(READ_VT))
FF_LIBS := $(call kit_libs,FF,$(READ_VT))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(READ_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_suffix,$(vt))_1x_220121a.lef)

# Memories of each level; the fakeram views are typical only
MACROS_kpn_gen := fakeram7_64x256
MACROS_kpn_app := fakeram_256x64
MACROS_kpn_top := fakeram7_256x256
macro_libs = $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef)

# Cells that no stage may use: the platform's congestion list, scan flops and
# clock gates (placed by the flow or the RTL), and flops without a scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Constraints of a level by mode
sdc_of = constraints/$(1).$(2).sdc

# $(call design_files,LEVEL): the RTL files that designs/LEVEL.json names
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; \
  print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))))' \
  designs/$(1).json 2>/dev/null)

# $(call content_key,KEY,FILES,SETTINGS) defines the rule of a stage's key.
# flow/stamp rewrites KEY only when the contents of FILES or the SETTINGS
# (NAME=VALUE words) change, so a stage that depends on KEY is redone on a
# change of content, never of a date. Use it with $(eval).
define content_key
$(1): $(2) FORCE
	@$(PYTHON) flow/stamp $$@ $(2) -- $(3)
endef

FORCE:
.PHONY: FORCE
