# Picture of a placed or routed database, without the power grid
read_db $::env(IMAGE_DB)
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
