#!/usr/bin/env bash
# Derives an RVT and LVT only ASAP7 platform from the installed kit.
set -euo pipefail

kit=${ASAP7_KIT:-/opt/orfs/flow/platforms/asap7}
out=$(realpath -m "${1:-build/platform/asap7_rvt_lvt}")
macros="fakeram_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64"
vts="RVT LVT"

fail() {
    echo "make_platform: $*" >&2
    exit 1
}

[ -f "$kit/config.mk" ] || fail "no ASAP7 platform at $kit"

rm -rf "$out.new"
mkdir -p "$out.new"/{lef,lib/NLDM,gds,KLayout,openRoad/pdn,yoSys,verilog/stdcell,drc}

# Technology and flow settings
cp "$kit"/lef/asap7_tech_1x_201209.lef "$out.new"/lef/
cp "$kit"/KLayout/asap7.lyt "$kit"/KLayout/asap7.lyp "$out.new"/KLayout/
cp "$kit"/openRoad/make_tracks.tcl "$kit"/openRoad/tapcell.tcl "$out.new"/openRoad/
cp "$kit"/openRoad/pdn/*.tcl "$out.new"/openRoad/pdn/
cp "$kit"/setRC.tcl "$kit"/fastroute.tcl "$kit"/rcx_patterns.rules "$kit"/liberty_suppressions.tcl "$out.new"/
cp "$kit"/drc/asap7.lydrc "$out.new"/drc/

# Standard cells, RVT and LVT
for vt in $vts; do
    tag=${vt%VT}
    cp "$kit"/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef "$out.new"/lef/
    cp "$kit"/gds/asap7sc7p5t_28_${tag}_220121a.gds "$out.new"/gds/
    for corner in FF SS TT; do
        for group in AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib; do
            cp "$kit"/lib/NLDM/asap7sc7p5t_$group "$out.new"/lib/NLDM/
        done
    done
    cp "$kit"/yoSys/cells_*_${tag}.v "$out.new"/yoSys/
done
cp "$kit"/verilog/stdcell/*.v "$out.new"/verilog/stdcell/

# SRAM macros
# The kit's Verilog for fakeram7_128x64 is an empty stub and its fakeregfile models have other ports than
# their LEF and Liberty, so no macro Verilog is copied: simulation uses the project's own macro models.
for macro in $macros; do
    cp "$kit"/lef/$macro.lef "$out.new"/lef/
    cp "$kit"/lib/NLDM/$macro.lib "$out.new"/lib/NLDM/
done

# Platform settings
# The kit's config.mk is edited in place of a rewrite, and every edit must match exactly once, so that a
# changed kit stops here instead of giving a platform that silently differs.
config="$out.new"/config.mk
cp "$kit"/config.mk "$config"

edit() {
    local pattern=$1 replacement=$2
    local count
    count=$(grep -cF -- "$pattern" "$config" || true)
    [ "$count" = 1 ] || fail "config.mk: expected one line with '$pattern', found $count"
    PATTERN=$pattern REPLACEMENT=$replacement perl -0pi -e 's/\Q$ENV{PATTERN}\E/$ENV{REPLACEMENT}/' "$config"
}

edit 'export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)' \
'export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT LVT)
ifneq ($(filter-out RVT LVT,$(VT_LIST)),)
   $(error This platform carries RVT and LVT only, not $(filter-out RVT LVT,$(VT_LIST)))
endif'

# The multi-bit flops have only single-corner fake views, so they stay out.
edit 'ifeq ($(CLUSTER_FLOPS),1)' \
'ifeq ($(CLUSTER_FLOPS),1)
   $(error CLUSTER_FLOPS is not supported on this platform)'

# DFFHQx4 has no scan twin, so the scan swap could not replace it.
edit 'export DONT_USE_CELLS          += SDF* ICG*' \
'export DONT_USE_CELLS          += SDF* ICG*
export DONT_USE_CELLS          += DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL $(PROJECT_DONT_USE_CELLS)'

# The kit has no GDS for any of the SRAMs, and its fakeram.* pattern misses the fakeregfiles, which then
# stop the GDS merge.
edit 'export GDS_ALLOW_EMPTY ?= fakeram.*' 'export GDS_ALLOW_EMPTY ?= fake.*'

cat >>"$config" <<EOF

# SRAM macros of the design
export PLATFORM_MACROS        = $macros
export PLATFORM_MACRO_LEFS    = \$(foreach macro,\$(PLATFORM_MACROS),\$(PLATFORM_DIR)/lef/\$(macro).lef)
export PLATFORM_MACRO_LIBS    = \$(foreach macro,\$(PLATFORM_MACROS),\$(LIB_DIR)/\$(macro).lib)

# Corner lists for a two-corner flow
export SLOW_LIB_FILES        ?= \$(WC_NLDM_LIB_FILES) \$(PLATFORM_MACRO_LIBS)
export FAST_LIB_FILES        ?= \$(BC_NLDM_LIB_FILES) \$(PLATFORM_MACRO_LIBS)
EOF

# The kit gives M8 and M9 no resistance, which stops the flow's own drop analysis once the power grid
# has straps there. The values are those of the extraction rules.
cat >>"$out.new"/setRC.tcl <<'EOF'

set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
EOF

# Self-check
find "$out.new" -iname '*slvt*' -o -name '*_SL_*' -o -name '*_SL.*' | grep . && fail "SLVT file in the platform"
for vt_list in "" "RVT LVT" "LVT RVT" "RVT" "LVT"; do
    lists=$(make --no-print-directory -f - PLATFORM_DIR="$out.new" ASAP7_USE_VT="$vt_list" <<'EOF'
include $(PLATFORM_DIR)/config.mk
all:
	@echo $(WC_NLDM_LIB_FILES) $(BC_NLDM_LIB_FILES) $(TC_NLDM_LIB_FILES) $(WC_NLDM_DFF_LIB_FILE) \
	      $(BC_NLDM_DFF_LIB_FILE) $(TC_NLDM_DFF_LIB_FILE) $(ADDITIONAL_LEFS) $(SC_LEF) $(GDS_FILES) \
	      $(PLATFORM_MACRO_LEFS) $(PLATFORM_MACRO_LIBS) $(TAP_CELL_NAME) $(FILL_CELLS)
EOF
)
    for file in $lists; do
        case $file in
            */*) [ -f "$file" ] || fail "ASAP7_USE_VT='$vt_list': $file is listed but missing" ;;
        esac
        case $file in
            *SLVT*|*_SL_*|*_SL) fail "ASAP7_USE_VT='$vt_list': SLVT entry $file" ;;
        esac
    done
done
if make --no-print-directory -f - PLATFORM_DIR="$out.new" ASAP7_USE_VT="RVT SLVT" >/dev/null 2>&1 <<'EOF'
include $(PLATFORM_DIR)/config.mk
all: ;
EOF
then
    fail "an SLVT request was not refused"
fi

rm -rf "$out"
mv "$out.new" "$out"
echo "make_platform: $out"
