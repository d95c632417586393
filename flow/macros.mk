# Doline-JD macro views

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist
