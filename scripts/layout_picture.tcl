read_db $::env(DATABASE)
save_image -web -width 1200 $::env(IMAGE)
