# The placer's estimated routing congestion (RUDY) of RUDY_DB, written to
# RUDY_OUT as the GUI's heat map table, for scripts/spare_congestion.py. Runs
# under openroad -gui with QT_QPA_PLATFORM=offscreen, since the heat map is
# filled only there.
read_db $::env(RUDY_DB)
gui::dump_heatmap RUDY $::env(RUDY_OUT)
