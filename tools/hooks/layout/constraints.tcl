# laypnr: steps and reports time the layout as sign-off does. Its default factor on late data counts the
# clock gates as if clocks met data in plain gates, so the quiet factor is given.
set_signoff_aim -share 1.01
