import pya


def lefdef_options(tech_file, lef_files, gds_files=()):
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(lef_files)
    config.read_lef_with_def = False
    config.macro_layout_files = list(gds_files)
    config.produce_cell_outlines = True
    options.lefdef_config = config
    return options
