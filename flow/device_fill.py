# Fill patterns

import klayout.db as db


class Filler:
    """Places fill cells of simple patterns into a layout's top cell."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.unit = 1 / layout.dbu

    def um(self, value):
        return round(value * self.unit)

    # Make a fill cell
    def cell(self, name, shapes):
        cell = self.layout.create_cell(name)
        for (number, datatype), box in shapes:
            cell.shapes(self.layout.layer(number, datatype)).insert(db.Box(*[self.um(value) for value in box]))
        return cell

    # Fill on a grid
    def fill(self, region, cell, step_x, step_y, margin=None):
        footprint = cell.bbox()
        left = db.Region() if margin is not None else None
        self.top.fill_region(region, cell.cell_index(), footprint, db.Vector(self.um(step_x), 0),
                             db.Vector(0, self.um(step_y)), db.Point(0, 0), left,
                             db.Vector(self.um(margin or 0), self.um(margin or 0)))
        return left

    # Fill from shifted origins
    # Narrow bands that miss a fixed grid take fill this way.
    def fill_narrow(self, region, cell, step_x, step_y, margin):
        self.top.fill_region_multi(region, cell.cell_index(), cell.bbox(), db.Vector(self.um(step_x), 0),
                                   db.Vector(0, self.um(step_y)), db.Vector(self.um(margin), self.um(margin)),
                                   None, db.Box())

    # Make the device fill cell
    # Pattern: Activ square, GatPoly bar width (0 for none), row step and row
    # pitch (um).
    def device_cell(self, name, pattern):
        activ, poly, step_x, step_y = (float(value) for value in pattern.split())
        shapes = [((1, 22), (0, 0, activ, activ))]
        if poly > 0:
            shapes.append(((5, 22), (step_x - poly - (step_x - activ - poly) / 2, 0,
                                     step_x - (step_x - activ - poly) / 2, activ)))
        return self.cell(name, shapes), step_x, step_y
