# Stage end

# save the database, and a DEF for sign-off and pictures
write_db $stage_dir/$stage.odb
write_def $stage_dir/$stage.def
puts "$stage: wrote $stage_dir/$stage.odb and .def"
